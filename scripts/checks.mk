# the project's own sign-off scripts, for what the sign-off command does not check

CHECKS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
BUILD ?= build
include tools/gate_sim.mk

CHECKS_BUILD ?= $(BUILD)/checks
SCAN_NETLIST ?= $(BUILD)/flow/final/palmas_toe.v
XPROP_RUNS ?= synth=$(BUILD)/flow/synth/palmas_toe.v scan=$(SCAN_NETLIST)
VT_DESIGN ?= $(BUILD)/flow/final/palmas_toe.def
PLACED_DEF ?= $(BUILD)/flow/final/palmas_toe.def
CHECK_TARGETS := check-scan check-xprop check-vt check-placed

.PHONY: checks checks-faults $(CHECK_TARGETS)

# every check runs, and the summary line counts them
checks:
	@mkdir -p $(CHECKS_BUILD)
	@failed=0; \
	for check in $(CHECK_TARGETS); do \
	  if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check > $(CHECKS_BUILD)/$$check.log 2>&1; then \
	    echo "$$check: passed"; \
	  else \
	    echo "$$check: FAILED"; failed=$$((failed+1)); \
	  fi; \
	  grep -h '^FIGURE\|: .* faults$$\|^check_' $(CHECKS_BUILD)/$$check.log | grep -v 'check_scan: chain [0-9]* [0-9]* flops' | sed 's/^/  /'; \
	done; \
	echo "checks: $$failed of $(words $(CHECK_TARGETS)) failed"; \
	test $$failed -eq 0

check-scan:
	python3 scripts/check_scan.py $(SCAN_NETLIST) --out $(CHECKS_BUILD)/scan \
	  --simulate "$(call simulate_gates,$(abspath $(CHECKS_BUILD))/scan/files.f,scan_shift_tb,+chains=$(abspath $(CHECKS_BUILD))/scan/chains.hex)"

check-xprop:
	@status=0; \
	for run in $(XPROP_RUNS); do \
	  name=$${run%%=*}; netlist=$${run#*=}; \
	  echo "check-xprop: $$netlist"; \
	  python3 scripts/check_xprop.py $$netlist --name $$name --out $(CHECKS_BUILD)/xprop_$$name \
	    --simulate "$(call simulate_gates,$(abspath $(CHECKS_BUILD))/xprop_$$name/files.f,xprop_tb,)" || status=1; \
	done; \
	exit $$status

check-vt:
	python3 scripts/check_vt.py $(VT_DESIGN)

check-placed:
	python3 scripts/check_placed.py $(PLACED_DEF)

# each check on an input made bad on purpose, which it must fail
FAULTS_BUILD := $(CHECKS_BUILD)/faults
TIE_HIGH := 1'b1
TIE_LOW := 1'b0

# one functional flop out of its chain: the first with a flop directly before and after it in a chain has its
# scan input tied low, and the flop after it takes the scan input from the one before
define CHAIN_FLOP_CUT
function pin(record, name,   at, rest) {
  at = index(record, "." name "(")
  if (!at) return ""
  rest = substr(record, at + length(name) + 2)
  rest = substr(rest, 1, index(rest, ")") - 1)
  gsub(/^[ \t\n]+|[ \t\n]+$$/, "", rest)
  return rest
}
function repin(record, name, net,   at, rest) {
  if (net ~ /^\\/) net = net " "
  at = index(record, "." name "(")
  rest = substr(record, at + length(name) + 2)
  return substr(record, 1, at + length(name) + 1) net substr(rest, index(rest, ")"))
}
{ head = $$0; sub(/^[ \t\n]+/, "", head); split(head, word, /[ \t\n]+/) }
NR == FNR && head ~ /^SDF/ && word[2] !~ /^spare_flop_/ {
  count++; order[count] = word[2]; si[word[2]] = pin($$0, "SI"); qn[word[2]] = pin($$0, "QN")
  driver[qn[word[2]]] = word[2]; loads[si[word[2]]]++; load[si[word[2]]] = word[2]
}
NR == FNR { next }
!picked {
  picked = 1
  for (position = 1; position <= count && flop == ""; position++) {
    name = order[position]
    if ((si[name] in driver) && (qn[name] in load) && loads[qn[name]] == 1) { flop = name; after = load[qn[name]] }
  }
}
flop != "" && head ~ /^SDF/ && word[2] == flop { $$0 = repin($$0, "SI", tie) }
flop != "" && head ~ /^SDF/ && word[2] == after { $$0 = repin($$0, "SI", si[flop]) }
{ printf "%s%s", separator, $$0; separator = ";" }
endef
export CHAIN_FLOP_CUT

# $(call planted,GOOD,BAD): stops when the fault could not be planted
planted = if cmp -s $(1) $(2); then echo "checks-faults: nothing to change in $(1) for $(notdir $(2))"; exit 1; fi

CHECK_FAULTS := "check-scan SCAN_NETLIST=$(FAULTS_BUILD)/scan_enable_cut.v|bits wrong" \
                "check-scan SCAN_NETLIST=$(FAULTS_BUILD)/spare_clock_free.v|has its clock on core_clk" \
                "check-scan SCAN_NETLIST=$(FAULTS_BUILD)/chain_flop_cut.v|1 scan flops are in no chain" \
                "check-xprop XPROP_RUNS=synth=$(FAULTS_BUILD)/cfg_reset_cut.v|unknown at" \
                "check-vt VT_DESIGN=$(FAULTS_BUILD)/all_slvt.def|are SLVT, above" \
                "check-placed PLACED_DEF=$(FAULTS_BUILD)/truncated.def|no COMPONENTS section"

# each bad input must also give the message after its |, so that a check that fails for another reason is caught
checks-faults:
	@mkdir -p $(FAULTS_BUILD)
	awk '!done && /^ *SDFH/ && !/ spare_flop_/ { flop = 1 } flop && !done && sub(/\.SE\([^)]*\)/, ".SE(mac_tvalid)") { done = 1 } { print }' \
	  $(SCAN_NETLIST) > $(FAULTS_BUILD)/scan_enable_cut.v
	awk '!done && /^ *SDF[A-Za-z0-9_]* spare_flop_/ { flop = 1 } flop && !done && sub(/\.CLK\([^)]*\)/, ".CLK(core_clk)") { done = 1 } { print }' \
	  $(SCAN_NETLIST) > $(FAULTS_BUILD)/spare_clock_free.v
	@$(call planted,$(SCAN_NETLIST),$(FAULTS_BUILD)/spare_clock_free.v)
	awk -v RS=';' -v tie="$(TIE_LOW)" "$$CHAIN_FLOP_CUT" $(SCAN_NETLIST) $(SCAN_NETLIST) > $(FAULTS_BUILD)/chain_flop_cut.v
	@$(call planted,$(SCAN_NETLIST),$(FAULTS_BUILD)/chain_flop_cut.v)
	sed -E "/u_cfg_reset\.stage1_n/,/\);/ s/\.D\(cfg_rst_n\)/.D($(TIE_HIGH))/" \
	  $(BUILD)/flow/synth/palmas_toe.v > $(FAULTS_BUILD)/cfg_reset_cut.v
	sed -E 's/^( *- \S+ \w+)_ASAP7_75t_[LR] /\1_ASAP7_75t_SL /' $(VT_DESIGN) > $(FAULTS_BUILD)/all_slvt.def
	head -c 2000000 $(PLACED_DEF) > $(FAULTS_BUILD)/truncated.def
	@failed=0; total=0; \
	for fault in $(CHECK_FAULTS); do \
	  run=$${fault%%|*}; says=$${fault#"$$run"}; says=$${says#|}; \
	  check=$${run%% *}; input=$${run##*/}; log=$(FAULTS_BUILD)/$${input%.*}.log; total=$$((total+1)); \
	  if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$run CHECKS_BUILD=$(FAULTS_BUILD) > $$log 2>&1; then \
	    echo "$$check: PASSED on $$input"; failed=$$((failed+1)); \
	  elif [ -n "$$says" ] && ! grep -qF "$$says" $$log; then \
	    echo "$$check: failed on $$input without '$$says'"; failed=$$((failed+1)); \
	  else \
	    echo "$$check: failed on $$input, as it must"; \
	  fi; \
	  grep -h '^check_[a-z]*: ' $$log | grep -v 'check_scan: chain [0-9]* [0-9]* flops' | head -n 4 | sed 's/^/  /'; \
	done; \
	echo "checks-faults: $$failed of $$total bad inputs passed or failed for another reason"; \
	test $$failed -eq 0
