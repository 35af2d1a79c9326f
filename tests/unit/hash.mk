# unit tests of the flow hash inside the lookup core, and the faults they must catch

HASH_BUILD := $(BUILD)/rtl_hash
HASH_THREADS ?= 4
HASH_SEEDS ?= 1 2
HASH_RUNS := gaps key resets key_core_reset key_cfg_reset key_override

HASH_RTL_FILES := palmas_pkg.sv palmas_clock_gate.sv palmas_reset_sync.sv palmas_sram_256x64.sv \
  palmas_sram_256x128.sv flow_request.sv flow_hash.sv flow_lookup.sv flow_cmd.sv cfg_regs.sv
HASH_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv
HASH_TB := tests/unit/flow_hash_tb.sv
HASH_INCLUDES := tests/unit/flow_hash_ref.svh
HASH_SIM_FLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(HASH_THREADS) \
  --x-assign unique --x-initial unique --top-module flow_hash_tb -Itests/unit
HASH_PLUSARGS := +vectors=$(HASH_BUILD)/vectors +verilator+rand+reset+2

# each fault and the run that targets it
HASH_FAULTS := key_write_unwaited:key sum_not_cleared:gaps chunks_swapped:gaps local_address_late:resets \
  key_wait_survives_reset:key_core_reset key_write_on_drop:key_cfg_reset key_dropped_by_cfg_reset:key_cfg_reset \
  key_free_misses_queue:key_override key_waits_for_idle:key

.PHONY: unit-hash unit-hash-faults

$(HASH_BUILD)/bench/flow_hash_tb: $(addprefix rtl/,$(HASH_RTL_FILES)) $(HASH_MODELS) $(HASH_TB) $(HASH_INCLUDES)
	@mkdir -p $(@D)
	verilator $(HASH_SIM_FLAGS) -Mdir $(@D) -o flow_hash_tb $(addprefix rtl/,$(HASH_RTL_FILES)) $(HASH_MODELS) \
	  $(HASH_TB) > $(HASH_BUILD)/build.log 2>&1

# the reference model's hash on the published suite and on random strings
$(HASH_BUILD)/vectors/vectors.txt: tests/unit/flow_hash_vectors.py model/palmas_model.py
	python3 tests/unit/flow_hash_vectors.py $(@D) 1 > /dev/null

# every run must end on its PASS line
unit-hash: $(HASH_BUILD)/bench/flow_hash_tb $(HASH_BUILD)/vectors/vectors.txt
	@passed=0; failed=0; \
	for seed in $(HASH_SEEDS); do \
	  for run in $(HASH_RUNS); do \
	    log=$(HASH_BUILD)/hash_$$run.$$seed.log; \
	    timeout 120 $< +test=$$run +verilator+seed+$$seed $(HASH_PLUSARGS) > $$log 2>&1; \
	    if grep -q "^PASS hash $$run" $$log && ! grep -q "^ERROR\|%Error" $$log; then \
	      passed=$$((passed+1)); \
	    else \
	      failed=$$((failed+1)); echo "hash $$run seed $$seed failed: $$log"; \
	    fi; \
	  done; \
	done; \
	answer=$$(for seed in $(HASH_SEEDS); do for run in $(HASH_RUNS); do cat $(HASH_BUILD)/hash_$$run.$$seed.log; done; done \
	  | sed -n 's/^FIGURE set_key_answer_cfg_cycles //p' | sort -n | tail -n 1); \
	echo "unit-hash: $$passed passed, $$failed failed, SET_KEY answered within $${answer:-no} cfg cycles"; \
	test $$failed -eq 0 && test -n "$$answer"

# each patch breaks a copy of the RTL; the bench must fail on it, in the run that targets it
unit-hash-faults: $(HASH_BUILD)/vectors/vectors.txt
	@caught=0; missed=0; \
	for entry in $(HASH_FAULTS); do \
	  fault=$${entry%%:*}; target=$${entry##*:}; patch=tests/unit/faults/$$fault.patch; \
	  folder=$(HASH_BUILD)/fault_$$fault; \
	  rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/rtl; \
	  if ! head -n 1 $$patch | grep -qx "deliberate test bug" \
	     || ! patch -s -p1 -d $$folder < $$patch > $$folder/patch.log 2>&1; then \
	    missed=$$((missed+1)); echo "$$fault: patch does not apply"; continue; \
	  fi; \
	  if ! verilator $(HASH_SIM_FLAGS) -Mdir $$folder/bench -o flow_hash_tb \
	       $(addprefix $$folder/rtl/,$(HASH_RTL_FILES)) $(HASH_MODELS) $(HASH_TB) > $$folder/build.log 2>&1; then \
	    missed=$$((missed+1)); echo "$$fault: bench does not build, $$folder/build.log"; continue; \
	  fi; \
	  failing=""; \
	  for run in $(HASH_RUNS); do \
	    timeout 120 $$folder/bench/flow_hash_tb +test=$$run +verilator+seed+1 $(HASH_PLUSARGS) \
	      > $$folder/$$run.log 2>&1; \
	    if ! grep -q "^PASS hash $$run" $$folder/$$run.log; then failing="$$failing $$run"; fi; \
	  done; \
	  message=$$(grep -m 1 "^ERROR" $$folder/$$target.log | cut -c 1-150); \
	  if [ -n "$$message" ]; then \
	    caught=$$((caught+1)); echo "$$fault: failed$$failing; $$target says $$message"; \
	  else \
	    missed=$$((missed+1)); echo "$$fault: not caught by $$target (failed:$${failing:- none})"; \
	  fi; \
	done; \
	echo "unit-hash-faults: $$caught caught, $$missed missed"; \
	test $$missed -eq 0
