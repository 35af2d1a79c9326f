# metal revision: the credit bypass made with spare cells and new wires on the routed ECO revision

METAL_BUILD ?= $(BUILD)/metal
METAL_FROM ?= $(ECO_FINAL)
METAL_CONFIG := signoff/palmas_toe_metal.toml
METAL_RTL_FILES := $(patsubst rtl/%,$(BUILD)/metal/source/rtl/%,$(RTL_FILES))
METAL_FINAL := $(METAL_BUILD)/final

.PHONY: metal-synth metal-layout metal-gds metal-equivalence metal-timing signoff-metal views-metal

# the reference netlist of the patched RTL, by the flow's own synthesis
metal-synth: $(BUILD)/metal/synth/palmas_toe.v
$(BUILD)/metal/synth/palmas_toe.v: $(METAL_RTL_FILES) $(FLOW_SDC) $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	set -o pipefail; $(call synthesize,$(@D),flow/palmas_toe_func.sdc,$(METAL_RTL_FILES)) 2>&1 \
	  | tee $(@D)/synth.log > /dev/null
	@grep -h "cells" $(@D)/area.txt | head -1

# the start is the routed ECO revision as it stands
$(METAL_BUILD)/start/palmas_toe.odb: $(METAL_FROM)/palmas_toe.odb $(METAL_FROM)/palmas_toe.def $(METAL_FROM)/palmas_toe.v
	@mkdir -p $(@D)
	ln -sf $(abspath $^) $(@D)/

# spares rewired and the changed nets routed again, on M1 to M7 only
metal-layout: $(METAL_FINAL)/palmas_toe.odb
$(METAL_FINAL)/palmas_toe.odb: $(METAL_BUILD)/start/palmas_toe.odb eco/metal.tcl $(ECO_SCRIPTS)
	@mkdir -p $(@D)
	set -o pipefail; FLOW_BUILD=$(CURDIR)/$(METAL_BUILD) CORE_PERIOD=$(ECO_PERIOD) FLOW_THREADS=$(ECO_THREADS) \
	  $(call layout,eco/metal.tcl) 2>&1 \
	  | tee $(@D)/metal.log > /dev/null

metal-gds: $(METAL_FINAL)/palmas_toe.gds
$(METAL_FINAL)/palmas_toe.gds: $(METAL_FINAL)/palmas_toe.odb
	rm -f $@
	@mkdir -p $(METAL_BUILD)/logs
	$(MAKE) --no-print-directory -f flow/flow.mk -o $< FLOW_BUILD=$(METAL_BUILD) $@

# timing on sign-off's own extraction of the metal layout, with the worst paths of each corner
metal-timing: $(METAL_FINAL)/palmas_toe.odb
	signoff run $(ECO_CONFIG) --only parasitics -j 4 -D eco_def=$(METAL_FINAL)/palmas_toe.def \
	  --out $(BUILD)/signoff/$(notdir $(METAL_BUILD))_parasitics
	set -o pipefail; FLOW_BUILD=$(CURDIR)/$(METAL_BUILD) CORE_PERIOD=$(ECO_PERIOD) ECO_ROUND=final \
	  ECO_SPEF_SS=$(BUILD)/signoff/$(notdir $(METAL_BUILD))_parasitics/parasitics/SS.spef \
	  ECO_SPEF_FF=$(BUILD)/signoff/$(notdir $(METAL_BUILD))_parasitics/parasitics/FF.spef \
	  $(call layout,eco/measure.tcl) 2>&1 | tee $(METAL_FINAL)/measure.log > /dev/null
	cat $(METAL_FINAL)/timing.txt

# the spares that the change used and its new wires; the changed marks must stay empty, since no base-layer cell moves
.PHONY: image-metal
image-metal: $(METAL_FINAL)/palmas_toe.odb
	$(or $(PYTHON_EXE),python3) scripts/layout_picture.py $(METAL_FINAL)/palmas_toe.def $(METAL_FINAL)/palmas_toe_metal.png \
	  --lef $(CELL_LEFS) --spares --nets 'u_ctx_engine.credit_length*' 'u_ctx_engine.no_credit*' \
	  --changed $(METAL_FROM)/palmas_toe.def

# the metal netlist proved equal to the patched RTL
metal-equivalence: $(METAL_FINAL)/palmas_toe.odb $(BUILD)/metal/synth/palmas_toe.v
	set -o pipefail; $(call equivalence,$(METAL_FINAL)/palmas_toe.v,$(BUILD)/metal/synth/stages, \
	  $(METAL_BUILD)/equivalence_rtl,$(METAL_RTL_FILES)) 2>&1 | tee $(METAL_BUILD)/equivalence_rtl.log > /dev/null
	grep -o 'Verdict: [A-Z-]* (exit [0-9])' $(METAL_BUILD)/equivalence_rtl.log | tail -1

# the whole sign-off of the metal revision, then the project's own checks and the port register check
METAL_CHECKS := SCAN_NETLIST=$(METAL_FINAL)/palmas_toe.v VT_DESIGN=$(METAL_FINAL)/palmas_toe.def \
                PLACED_DEF=$(METAL_FINAL)/palmas_toe.def XPROP_RUNS=metal=$(METAL_FINAL)/palmas_toe.v \
                CHECKS_BUILD=$(BUILD)/checks_metal

signoff-metal: metal-gds metal-synth
	@status=0; \
	signoff run $(METAL_CONFIG) -j 4 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/metal_$(SIGNOFF_RUN) || status=1; \
	$(MAKE) --no-print-directory checks $(METAL_CHECKS) || status=1; \
	$(MAKE) --no-print-directory -o $(METAL_FINAL)/palmas_toe.odb port-registers FLOW_BUILD=$(METAL_BUILD) \
	  CORE_PERIOD=$(ECO_PERIOD) || status=1; \
	exit $$status

views: views-metal
views-metal: $(METAL_FINAL)/palmas_toe.gds
	$(call write_views,$(METAL_BUILD),$(VIEWS_BUILD)/metal,$(ECO_PERIOD))
