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

checks-faults:
	@mkdir -p $(FAULTS_BUILD)
	awk '!done && /^ *SDFH/ { flop = 1 } flop && !done && sub(/\.SE\([^)]*\)/, ".SE(mac_tvalid)") { done = 1 } { print }' \
	  $(SCAN_NETLIST) > $(FAULTS_BUILD)/scan_enable_cut.v
	sed -E "/u_cfg_reset\.stage1_n/,/\);/ s/\.D\(cfg_rst_n\)/.D($(TIE_HIGH))/" \
	  $(BUILD)/flow/synth/palmas_toe.v > $(FAULTS_BUILD)/cfg_reset_cut.v
	sed -E 's/^( *- \S+ \w+)_ASAP7_75t_[LR] /\1_ASAP7_75t_SL /' $(VT_DESIGN) > $(FAULTS_BUILD)/all_slvt.def
	head -c 2000000 $(PLACED_DEF) > $(FAULTS_BUILD)/truncated.def
	@failed=0; \
	for fault in "check-scan SCAN_NETLIST=$(FAULTS_BUILD)/scan_enable_cut.v" \
	             "check-xprop XPROP_RUNS=synth=$(FAULTS_BUILD)/cfg_reset_cut.v" \
	             "check-vt VT_DESIGN=$(FAULTS_BUILD)/all_slvt.def" \
	             "check-placed PLACED_DEF=$(FAULTS_BUILD)/truncated.def"; do \
	  check=$${fault%% *}; \
	  if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$fault CHECKS_BUILD=$(FAULTS_BUILD) \
	       > $(FAULTS_BUILD)/$$check.log 2>&1; then \
	    echo "$$check: PASSED on its bad input"; failed=$$((failed+1)); \
	  else \
	    echo "$$check: failed on its bad input, as it must"; \
	  fi; \
	  grep -h '^check_[a-z]*: ' $(FAULTS_BUILD)/$$check.log | grep -v 'check_scan: chain [0-9]* [0-9]* flops' | head -n 4 | sed 's/^/  /'; \
	done; \
	echo "checks-faults: $$failed of 4 checks passed a bad input"; \
	test $$failed -eq 0
