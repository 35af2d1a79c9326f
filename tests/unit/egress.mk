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

# top level: frames through every unit, with the macro and clock gate models
TOP_UNIT_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_UNIT_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv
TOP_UNIT_RUNS := wiring backpressure

.PHONY: unit-top

$(EGRESS_BUILD)/top_tb/top_tb: design.json $(wildcard rtl/*.sv) $(TOP_UNIT_MODELS) tests/unit/top_tb.sv
	@mkdir -p $(EGRESS_BUILD)/top_tb
	verilator $(UNIT_SIM_FLAGS) --top-module top_tb -Mdir $(EGRESS_BUILD)/top_tb -o top_tb \
	  $(TOP_UNIT_RTL) $(TOP_UNIT_MODELS) tests/unit/top_tb.sv > $(EGRESS_BUILD)/top_tb.build.log 2>&1

unit-top: $(EGRESS_BUILD)/top_tb/top_tb
	@passed=0; failed=0; \
	for run in $(TOP_UNIT_RUNS); do \
	  log=$(EGRESS_BUILD)/top_$$run.log; \
	  timeout 300 $< +test=$$run > $$log 2>&1; \
	  if grep -q "^PASS top $$run" $$log && ! grep -q "^ERROR" $$log; then \
	    passed=$$((passed+1)); \
	  else \
	    failed=$$((failed+1)); echo "top $$run failed: $$log"; \
	  fi; \
	done; \
	echo "unit-top: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
