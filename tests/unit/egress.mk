# unit tests of the egress and of the top-level wiring

EGRESS_BUILD := $(BUILD)/rtl_egress
EGRESS_THREADS ?= 4
EGRESS_SEEDS ?= 1 2 3
EGRESS_RUNS := offsets fcs absorb reasm latency linerate late gaps backpressure reset random

EGRESS_RTL := rtl/palmas_pkg.sv rtl/palmas_clock_gate.sv rtl/egress_fifo.sv rtl/egress_port.sv \
  rtl/egress_order.sv rtl/egress_lines.sv rtl/egress_align.sv rtl/egress.sv
EGRESS_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv

UNIT_SIM_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(EGRESS_THREADS)

.PHONY: unit-egress unit-egress-lint

$(EGRESS_BUILD)/egress_tb/egress_tb: $(EGRESS_RTL) $(EGRESS_MODELS) tests/unit/egress_tb.sv
	@mkdir -p $(EGRESS_BUILD)/egress_tb
	verilator $(UNIT_SIM_FLAGS) --top-module egress_tb -Mdir $(EGRESS_BUILD)/egress_tb -o egress_tb \
	  $(EGRESS_RTL) $(EGRESS_MODELS) tests/unit/egress_tb.sv > $(EGRESS_BUILD)/egress_tb.build.log 2>&1

# every run must end on its PASS line
unit-egress: $(EGRESS_BUILD)/egress_tb/egress_tb
	@passed=0; failed=0; \
	for seed in $(EGRESS_SEEDS); do \
	  for run in $(EGRESS_RUNS); do \
	    log=$(EGRESS_BUILD)/egress_$$run.$$seed.log; \
	    timeout 300 $< +test=$$run +seed=$$seed > $$log 2>&1; \
	    if grep -q "^PASS $$run" $$log && ! grep -q "^ERROR" $$log; then \
	      passed=$$((passed+1)); \
	    else \
	      failed=$$((failed+1)); echo "egress $$run seed $$seed failed: $$log"; \
	    fi; \
	  done; \
	done; \
	echo "unit-egress: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

unit-egress-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-SYMRSVDWORD --top-module egress \
	  $(EGRESS_RTL) $(EGRESS_MODELS)
