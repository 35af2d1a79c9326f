# unit tests of the lookup core (flow_lookup, ctx_engine, flow_cmd, cfg_regs) and fbus_stage

LOOKUP_BUILD := $(BUILD)/rtl_lookup
LOOKUP_THREADS ?= 4
LOOKUP_SEEDS ?= 1 2
LOOKUP_RUNS := lookup commands credit override clear axi resets

LOOKUP_RTL := rtl/palmas_pkg.sv rtl/palmas_clock_gate.sv rtl/palmas_reset_sync.sv \
  rtl/palmas_sram_256x64.sv rtl/palmas_sram_256x128.sv rtl/ctx_engine_fifo.sv rtl/ctx_engine.sv \
  rtl/flow_hash.sv rtl/flow_lookup.sv rtl/flow_cmd.sv rtl/cfg_regs.sv
LOOKUP_TB := tests/unit/flow_lookup_cells.sv tests/unit/flow_lookup_tb.sv
LOOKUP_INCLUDES := tests/unit/flow_lookup_tb_model.svh tests/unit/flow_lookup_tb_bus.svh \
  tests/unit/flow_lookup_tb_tests.svh tests/unit/flow_hash_ref.svh
LOOKUP_SIM_FLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(LOOKUP_THREADS) \
  --x-assign unique --x-initial unique

.PHONY: unit-lookup unit-lookup-lint

$(LOOKUP_BUILD)/flow_lookup_tb/flow_lookup_tb: $(LOOKUP_RTL) $(LOOKUP_TB) $(LOOKUP_INCLUDES)
	@mkdir -p $(LOOKUP_BUILD)/flow_lookup_tb
	verilator $(LOOKUP_SIM_FLAGS) --top-module flow_lookup_tb -Itests/unit \
	  -Mdir $(LOOKUP_BUILD)/flow_lookup_tb -o flow_lookup_tb $(LOOKUP_RTL) $(LOOKUP_TB) \
	  > $(LOOKUP_BUILD)/flow_lookup_tb.build.log 2>&1

$(LOOKUP_BUILD)/fbus_stage_tb/fbus_stage_tb: rtl/fbus_stage.sv rtl/palmas_reset_sync.sv tests/unit/fbus_stage_tb.sv
	@mkdir -p $(LOOKUP_BUILD)/fbus_stage_tb
	verilator $(LOOKUP_SIM_FLAGS) --top-module fbus_stage_tb -Mdir $(LOOKUP_BUILD)/fbus_stage_tb \
	  -o fbus_stage_tb $^ > $(LOOKUP_BUILD)/fbus_stage_tb.build.log 2>&1

# every run must end on BENCH PASS; registers without reset start random
unit-lookup: $(LOOKUP_BUILD)/flow_lookup_tb/flow_lookup_tb $(LOOKUP_BUILD)/fbus_stage_tb/fbus_stage_tb
	@passed=0; failed=0; \
	for seed in $(LOOKUP_SEEDS); do \
	  for run in $(LOOKUP_RUNS); do \
	    log=$(LOOKUP_BUILD)/lookup_$$run.$$seed.log; \
	    timeout 300 $< +test=$$run +verilator+seed+$$seed +verilator+rand+reset+2 > $$log 2>&1; \
	    if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	      passed=$$((passed+1)); \
	    else \
	      failed=$$((failed+1)); echo "lookup $$run seed $$seed failed: $$log"; \
	    fi; \
	  done; \
	  log=$(LOOKUP_BUILD)/fbus_stage.$$seed.log; \
	  timeout 60 $(LOOKUP_BUILD)/fbus_stage_tb/fbus_stage_tb +verilator+seed+$$seed \
	    +verilator+rand+reset+2 > $$log 2>&1; \
	  if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	    passed=$$((passed+1)); \
	  else \
	    failed=$$((failed+1)); echo "fbus_stage seed $$seed failed: $$log"; \
	  fi; \
	done; \
	echo "unit-lookup: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

unit-lookup-lint:
	for top in flow_lookup ctx_engine flow_cmd cfg_regs fbus_stage; do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-SYMRSVDWORD -Wno-DECLFILENAME --top-module $$top \
	    $(LOOKUP_RTL) rtl/fbus_stage.sv tests/unit/flow_lookup_cells.sv || exit 1; \
	done

# each patch breaks a copy of the pass-through stage; its bench must fail on every one
FBUS_FAULTS := fbus_zero_early fbus_no_reset fbus_word_late

.PHONY: unit-fbus-faults
unit-fbus-faults:
	@caught=0; missed=0; \
	for fault in $(FBUS_FAULTS); do \
	  patch=tests/unit/faults/$$fault.patch; folder=$(LOOKUP_BUILD)/fault_$$fault; \
	  rm -rf $$folder; mkdir -p $$folder/rtl; cp rtl/fbus_stage.sv rtl/palmas_reset_sync.sv $$folder/rtl/; \
	  if ! head -n 1 $$patch | grep -qx "deliberate test bug" \
	     || ! patch -s -p1 -d $$folder < $$patch > $$folder/patch.log 2>&1; then \
	    missed=$$((missed+1)); echo "$$fault: patch does not apply"; continue; \
	  fi; \
	  if ! verilator $(LOOKUP_SIM_FLAGS) --top-module fbus_stage_tb -Mdir $$folder/bench -o fbus_stage_tb \
	       $$folder/rtl/fbus_stage.sv $$folder/rtl/palmas_reset_sync.sv tests/unit/fbus_stage_tb.sv \
	       > $$folder/build.log 2>&1; then \
	    missed=$$((missed+1)); echo "$$fault: bench does not build, $$folder/build.log"; continue; \
	  fi; \
	  timeout 60 $$folder/bench/fbus_stage_tb +verilator+seed+1 +verilator+rand+reset+2 > $$folder/run.log 2>&1; \
	  message=$$(grep -m 1 "^BENCH FAIL" $$folder/run.log | cut -c 1-120); \
	  if [ -n "$$message" ] && ! grep -q "^BENCH PASS" $$folder/run.log; then \
	    caught=$$((caught+1)); echo "$$fault: $$message"; \
	  else \
	    missed=$$((missed+1)); echo "$$fault: not caught"; \
	  fi; \
	done; \
	echo "unit-fbus-faults: $$caught caught, $$missed missed"; \
	test $$missed -eq 0
