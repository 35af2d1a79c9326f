# top level: core-bound and cfg register transfers offered as a core reset begins

CORE_RESET_BUILD := $(BUILD)/unit/core_reset
CORE_RESET_RUNS := counter read install data id split
CORE_RESET_MODELS := $(wildcard tb/models/*.sv)

.PHONY: unit-core-reset

# egress.mk is read after this file, so its lists are only used inside recipes
$(CORE_RESET_BUILD)/core_reset_tb: design.json $(wildcard rtl/*.sv) $(CORE_RESET_MODELS) tests/unit/core_reset_tb.sv
	@mkdir -p $(CORE_RESET_BUILD)
	verilator $(UNIT_SIM_FLAGS) --top-module core_reset_tb -Mdir $(CORE_RESET_BUILD) -o core_reset_tb \
	  $(TOP_UNIT_RTL) $(CORE_RESET_MODELS) tests/unit/core_reset_tb.sv > $(CORE_RESET_BUILD)/build.log 2>&1

unit-core-reset: $(CORE_RESET_BUILD)/core_reset_tb
	@passed=0; failed=0; \
	for run in $(CORE_RESET_RUNS); do \
	  log=$(CORE_RESET_BUILD)/$$run.log; \
	  timeout 60 $< +transfer=$$run > $$log 2>&1; \
	  if grep -q "^BENCH PASS" $$log && ! grep -q "^ERROR\|%Error" $$log; then \
	    passed=$$((passed+1)); \
	  else \
	    failed=$$((failed+1)); echo "core_reset $$run failed: $$log"; grep "^ERROR" $$log; \
	  fi; \
	done; \
	echo "unit-core-reset: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# each patch breaks a copy of the RTL; the bench must fail on every one with the message that its fault gives
CORE_RESET_FAULTS := scan_out_high:scan_out
CORE_RESET_FAULT_RUN := counter

.PHONY: unit-core-reset-faults
unit-core-reset-faults:
	@caught=0; missed=0; \
	for entry in $(CORE_RESET_FAULTS); do \
	  fault=$${entry%%:*}; message=$${entry##*:}; \
	  patch=tests/unit/faults/$$fault.patch; folder=$(CORE_RESET_BUILD)/fault_$$fault; \
	  rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/rtl; \
	  if ! head -n 1 $$patch | grep -qx "deliberate test bug" \
	     || ! patch -s -p1 -d $$folder < $$patch > $$folder/patch.log 2>&1; then \
	    missed=$$((missed+1)); echo "$$fault: patch does not apply"; continue; \
	  fi; \
	  if ! verilator $(UNIT_SIM_FLAGS) --top-module core_reset_tb -Mdir $$folder/bench -o core_reset_tb \
	       $(addprefix $$folder/,$(TOP_UNIT_RTL)) $(CORE_RESET_MODELS) tests/unit/core_reset_tb.sv \
	       > $$folder/build.log 2>&1; then \
	    missed=$$((missed+1)); echo "$$fault: bench does not build, $$folder/build.log"; continue; \
	  fi; \
	  timeout 60 $$folder/bench/core_reset_tb +transfer=$(CORE_RESET_FAULT_RUN) > $$folder/run.log 2>&1; \
	  seen=$$(grep -m 1 "^ERROR.*$$message" $$folder/run.log | cut -c 1-120); \
	  if [ -n "$$seen" ] && grep -q "^BENCH FAIL" $$folder/run.log && ! grep -q "^BENCH PASS" $$folder/run.log; then \
	    caught=$$((caught+1)); echo "$$fault: $$seen"; \
	  else \
	    missed=$$((missed+1)); echo "$$fault: not caught, $$folder/run.log"; \
	  fi; \
	done; \
	echo "unit-core-reset-faults: $$caught caught, $$missed missed"; \
	test $$missed -eq 0

# in CI: the bench itself, since sign-off's bench check runs only the top-level bench, and its faults
.PHONY: ci-core-reset
ci-core-reset:
	$(MAKE) --no-print-directory unit-core-reset
	$(MAKE) --no-print-directory unit-core-reset-faults
