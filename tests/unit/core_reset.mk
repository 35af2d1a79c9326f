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
