# testbench: every run in Verilator, one run in the simulator

include tools/simulator.mk

BENCH_DIR := $(BUILD)/bench
BENCH_TOP := palmas_toe_tb
BENCH_RUNS := sustained long mixed errors fragments reasm_limits commands backpressure \
              reset_core reset_cfg reset_fab random
BENCH_PERIOD_NS ?= 0.8695
BENCH_SEED ?= 1
BENCH_ARGS ?=

BENCH_RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_FILES := $(sort $(wildcard tb/models/*.sv)) $(BENCH_RTL) tb/palmas_toe_tb.sv
BENCH_BINARY := $(BENCH_DIR)/verilator/V$(BENCH_TOP)

.PHONY: bench bench-build bench-one bench-sim

$(BENCH_BINARY): $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_DIR)/verilator $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_BINARY)

# a run passes on exit 0 with BENCH PASS as its last line, Verilator's own report lines aside
bench: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  $(BENCH_BINARY) +test=$$run +seed=$(BENCH_SEED) $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "$$run: pass"; \
	  else \
	    echo "$$run: FAIL"; grep -m 2 'BENCH FAIL\|%Error' $$log | cut -c1-400; failed=$$((failed+1)); \
	  fi; \
	done; \
	echo "bench: $$failed of $(words $(BENCH_RUNS)) runs failed"; \
	test $$failed -eq 0

bench-one: $(BENCH_BINARY)
	@test -n "$(TEST)" || { echo "bench-one needs TEST=run"; exit 1; }
	$(BENCH_BINARY) +test=$(TEST) +seed=$(BENCH_SEED) $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD_NS) \
	  2>&1 | tee $(BENCH_DIR)/$(TEST).log; test $${PIPESTATUS[0]} -eq 0

bench-sim:
	@test -n "$(TEST)" || { echo "bench-sim needs TEST=run"; exit 1; }
	@mkdir -p $(BENCH_DIR)/simulator
	@printf '%s\n' $(abspath $(BENCH_FILES)) > $(BENCH_DIR)/simulator/files.f
	$(call simulate,$(BENCH_DIR)/simulator/files.f,$(BENCH_TOP),$(BENCH_SEED),+test=$(TEST) +seed=$(BENCH_SEED) $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD_NS)) \
	  2>&1 | tee $(BENCH_DIR)/simulator/$(TEST).log; \
	test $${PIPESTATUS[0]} -eq 0 && test "$$(tail -n 1 $(BENCH_DIR)/simulator/$(TEST).log)" = "BENCH PASS"

# proofs for mutants that no input can show
MUTANT_PROOFS := $(sort $(wildcard tb/formal/*.sby))

.PHONY: mutant-proofs

mutant-proofs:
	@mkdir -p $(BUILD)/formal
	@failed=0; \
	for proof in $(MUTANT_PROOFS); do \
	  name=$$(basename $$proof .sby); \
	  if sby -f -d $(BUILD)/formal/$$name $$proof > $(BUILD)/formal/$$name.log 2>&1; then \
	    echo "$$name: pass"; \
	  else \
	    echo "$$name: FAIL"; failed=$$((failed+1)); \
	  fi; \
	done; \
	test $$failed -eq 0
