# unit tests of the reassembly unit

REASM_BUILD := $(BUILD)/rtl_reasm
REASM_THREADS ?= 4
REASM_SEEDS ?= 1 2 3
REASM_RUNS := in_order out_of_order duplicates overlap same_ident contexts_busy no_page timeout verdict_timeout \
  bypass large full_buffer buffer_range reset bad bad_pages close random
# the sizing knob's ends, built from a copy of the package
REASM_SIZES := 4 10

REASM_RTL := rtl/palmas_pkg.sv rtl/reasm_pkg.sv rtl/reasm_context.sv rtl/reasm_check.sv rtl/reasm_ring.sv \
  rtl/reasm_commit.sv rtl/reasm_pages.sv rtl/reasm_timeout.sv rtl/reasm_write.sv rtl/reasm_read.sv \
  rtl/reasm_deliver.sv rtl/reasm.sv rtl/palmas_clock_gate.sv rtl/palmas_sram_256x64.sv
REASM_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv
REASM_SIM_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(REASM_THREADS)

.PHONY: unit-reasm unit-reasm-lint

$(REASM_BUILD)/reasm_tb/reasm_tb: $(REASM_RTL) $(REASM_MODELS) tests/unit/reasm_tb.sv
	@mkdir -p $(REASM_BUILD)/reasm_tb
	verilator $(REASM_SIM_FLAGS) --top-module reasm_tb -Mdir $(REASM_BUILD)/reasm_tb -o reasm_tb \
	  $(REASM_RTL) $(REASM_MODELS) tests/unit/reasm_tb.sv > $(REASM_BUILD)/reasm_tb.build.log 2>&1

$(REASM_BUILD)/contexts_%/reasm_tb: $(REASM_RTL) $(REASM_MODELS) tests/unit/reasm_tb.sv
	@mkdir -p $(REASM_BUILD)/contexts_$*
	sed 's/REASM_CONTEXTS = [0-9]*;/REASM_CONTEXTS = $*;/' rtl/palmas_pkg.sv > $(REASM_BUILD)/contexts_$*/palmas_pkg.sv
	grep -q 'REASM_CONTEXTS = $*;' $(REASM_BUILD)/contexts_$*/palmas_pkg.sv
	verilator $(REASM_SIM_FLAGS) --top-module reasm_tb -Mdir $(REASM_BUILD)/contexts_$* -o reasm_tb \
	  $(REASM_BUILD)/contexts_$*/palmas_pkg.sv $(filter-out rtl/palmas_pkg.sv,$(REASM_RTL)) $(REASM_MODELS) \
	  tests/unit/reasm_tb.sv > $(REASM_BUILD)/contexts_$*.build.log 2>&1

# every run must end on its PASS line
unit-reasm: $(REASM_BUILD)/reasm_tb/reasm_tb $(foreach n,$(REASM_SIZES),$(REASM_BUILD)/contexts_$(n)/reasm_tb)
	@passed=0; failed=0; \
	for seed in $(REASM_SEEDS); do \
	  for run in $(REASM_RUNS); do \
	    log=$(REASM_BUILD)/reasm_$$run.$$seed.log; \
	    timeout 300 $< +test=$$run +seed=$$seed > $$log 2>&1; \
	    if grep -q "^PASS $$run" $$log && ! grep -q "^ERROR\|%Error" $$log; then \
	      passed=$$((passed+1)); \
	    else \
	      failed=$$((failed+1)); echo "reasm $$run seed $$seed failed: $$log"; \
	    fi; \
	  done; \
	  for size in $(REASM_SIZES); do \
	    log=$(REASM_BUILD)/reasm_contexts_$$size.$$seed.log; \
	    timeout 300 $(REASM_BUILD)/contexts_$$size/reasm_tb +seed=$$seed > $$log 2>&1; \
	    if grep -q "^PASS all" $$log && ! grep -q "^ERROR\|%Error" $$log; then \
	      passed=$$((passed+1)); \
	    else \
	      failed=$$((failed+1)); echo "reasm with $$size contexts seed $$seed failed: $$log"; \
	    fi; \
	  done; \
	done; \
	echo "unit-reasm: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

unit-reasm-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-SYMRSVDWORD --top-module reasm \
	  $(REASM_RTL) $(REASM_MODELS)
