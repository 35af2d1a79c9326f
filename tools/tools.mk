# synthesis by gatesyn, layout by laypnr, equivalence by eqcheck; tools/README.rst has the versions

SYNTH_SCRIPT := tools/synth.tcl
LAYOUT_HOOKS := $(CURDIR)/tools/layout_hooks.tcl
export LAYOUT_HOOKS

# $(call synthesize,OUT_DIR,SDC,RTL_FILES)
synthesize = SYNTH_THREADS=$(THREADS) gatesyn $(SYNTH_SCRIPT) $(1) $(2) $(3)

# $(call layout,SCRIPT)
layout = laypnr -exit $(1)

# $(call equivalence,NETLIST,STAGES_DIR,WORK_DIR,RTL_FILES)
equivalence = bash tools/equivalence.sh $(1) $(2) $(3) $(4)

# $(call equivalence_to_netlist,NETLIST,REFERENCE_NETLIST,WORK_DIR)
equivalence_to_netlist = bash tools/equivalence.sh --reference $(2) $(1) $(3)

# what a stage's log shows when a constraint names nothing in the design
LAYOUT_UNMATCHED := STA-03[456][0-9]\] .* not found|STA-047[0-9]\]
