# metal revision 1.2: the credit bypass patched into copies of the RTL and the model,
# the no_credit case folders, and the bench runs of the metal design file

METAL_SOURCE := $(BUILD)/metal/source
METAL_DESIGN := designs/palmas_toe_metal.json
METAL_PATCHES := eco/metal/ctx_engine.patch eco/metal/palmas_model.patch eco/metal/gen_cases.patch
METAL_PYTHON := PYTHONDONTWRITEBYTECODE=1 python3
METAL_SEED := 1

# the copies follow the content of their sources and patches, not their times
METAL_INPUTS = $(sort $(wildcard rtl/*.sv) $(shell find model -type f -not -path '*/__pycache__/*')) \
               $(METAL_PATCHES) eco/metal_source.mk

# $(call design_runs,DESIGN): the run names of a design file's bench
design_runs = $(shell python3 -c 'import json, sys; \
  print(" ".join(a.split("+test=")[1].split()[0] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1))

METAL_BASE_RUNS = $(call design_runs,design.json)
METAL_NEW_RUNS = $(filter-out $(METAL_BASE_RUNS),$(call design_runs,$(METAL_DESIGN)))
METAL_CASES = no_credit_over_credit no_credit_install no_credit_credit_return no_credit_line_rate \
              no_credit_datagram

.PHONY: metal-source metal-cases metal-bench metal-bench-unpatched metal-line-rate metal-model-test \
        metal-inputs

metal-source: $(METAL_SOURCE)/applied

$(METAL_SOURCE)/inputs.sha256: metal-inputs
	@mkdir -p $(@D)
	@sha256sum $(METAL_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# model/ keeps its place beside rtl/, because the model reads the package for its sizing;
# tests/ is linked so that the model's own tests find the committed case folders
$(METAL_SOURCE)/applied: $(METAL_SOURCE)/inputs.sha256
	rm -rf $(METAL_SOURCE)/rtl $(METAL_SOURCE)/model $(METAL_SOURCE)/tests $@
	cp -r rtl model $(METAL_SOURCE)/
	rm -rf $(METAL_SOURCE)/model/__pycache__
	ln -s $(CURDIR)/tests $(METAL_SOURCE)/tests
	cd $(METAL_SOURCE) && for patch in $(METAL_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; \
	done
	touch $@

$(patsubst rtl/%,$(METAL_SOURCE)/rtl/%,$(wildcard rtl/*.sv)): $(METAL_SOURCE)/applied ;

# the no_credit folders from the patched generator; the 1.1 folders must come out the same
# from both generators
metal-cases: $(METAL_SOURCE)/applied
	$(METAL_PYTHON) $(METAL_SOURCE)/model/gen_cases.py --out tests/cases $(METAL_NEW_RUNS)
	rm -rf $(BUILD)/metal/cases_unpatched $(BUILD)/metal/cases_patched
	$(METAL_PYTHON) model/gen_cases.py --out $(BUILD)/metal/cases_unpatched $(METAL_BASE_RUNS) > /dev/null
	$(METAL_PYTHON) $(METAL_SOURCE)/model/gen_cases.py --out $(BUILD)/metal/cases_patched \
	  $(METAL_BASE_RUNS) > /dev/null
	@for run in $(METAL_BASE_RUNS); do \
	  for generator in unpatched patched; do \
	    diff -r -q $(BUILD)/metal/cases_$$generator/$$run tests/cases/$$run \
	      || { echo "metal-cases: tests/cases/$$run differs from the $$generator generator"; exit 1; }; \
	  done; \
	done
	@echo "metal-cases: $(words $(METAL_NEW_RUNS)) no_credit folders written, $(words $(METAL_BASE_RUNS)) folders of 1.1 unchanged by either generator"

metal-model-test: $(METAL_SOURCE)/applied
	@mkdir -p $(BUILD)/metal/model
	set -o pipefail; $(METAL_PYTHON) $(METAL_SOURCE)/model/test_model.py 2>&1 | tee $(BUILD)/metal/model/test.log

# benches, built as tb/bench.mk builds its own, on the patched copy and on rtl/

METAL_BENCH_DIR := $(BUILD)/metal/bench
METAL_BENCH_FILES := $(patsubst rtl/%,$(METAL_SOURCE)/rtl/%,$(BENCH_FILES))
METAL_BENCH_BINARY := $(METAL_BENCH_DIR)/verilator/V$(BENCH_TOP)
METAL_PERIOD = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
                 $(METAL_DESIGN))

$(METAL_BENCH_BINARY): $(METAL_SOURCE)/applied $(filter tb/%,$(BENCH_FILES))
	@mkdir -p $(METAL_BENCH_DIR)
	verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps --top-module $(BENCH_TOP) \
	  -Mdir $(METAL_BENCH_DIR)/verilator $(METAL_BENCH_FILES) > $(METAL_BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(METAL_BENCH_DIR)/build.log; exit 1; }

# $(call metal_run,BINARY,PLUSARGS,LOG): one run, with the status of a pass as tb/bench.mk judges it
metal_run = $(1) $(2) +seed=$(METAL_SEED) +period_ns=$(METAL_PERIOD) > $(3) 2>&1; status=$$?; \
            last=$$(grep -v '^- ' $(3) | tail -n 1); \
            passed=0; if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(3); then passed=1; fi

# every run of the metal design file, on the patched RTL
metal-bench: $(METAL_BENCH_BINARY)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(METAL_DESIGN) > $(METAL_BENCH_DIR)/runs.txt
	@failed=0; count=0; \
	while read -r args; do \
	  run=$${args#+test=}; run=$${run%% *}; log=$(METAL_BENCH_DIR)/$$run.log; count=$$((count+1)); \
	  $(call metal_run,$(METAL_BENCH_BINARY),$$args,$$log); \
	  if [ $$passed -eq 1 ]; then \
	    echo "$$run: pass"; \
	  else \
	    echo "$$run: FAIL"; grep -m 2 'BENCH FAIL\|%Error' $$log | cut -c1-400; failed=$$((failed+1)); \
	  fi; \
	done < $(METAL_BENCH_DIR)/runs.txt; \
	echo "metal-bench: $$failed of $$count runs failed"; \
	test $$failed -eq 0

# The new runs, and each no_credit case alone, must fail on rtl/ with a check of the bench.
# The cases alone must also pass on the patched RTL, so that each failure is the bit's own.
# They are not committed, so they run from a folder of their own, which the bench reads as
# the project root.
METAL_CASES_ROOT := $(BUILD)/metal/cases_alone

metal-bench-unpatched: $(BENCH_BINARY) $(METAL_BENCH_BINARY)
	@rm -rf $(METAL_CASES_ROOT); mkdir -p $(METAL_CASES_ROOT)/tests/cases $(METAL_BENCH_DIR)/unpatched
	@$(METAL_PYTHON) $(METAL_SOURCE)/model/gen_cases.py --out $(METAL_CASES_ROOT)/tests/cases \
	  $(METAL_CASES) > /dev/null
	@wrong=0; count=0; \
	for run in $(METAL_NEW_RUNS); do \
	  log=$(METAL_BENCH_DIR)/unpatched/$$run.log; count=$$((count+1)); \
	  $(call metal_run,$(BENCH_BINARY),+test=$$run,$$log); \
	  if [ $$passed -eq 0 ] && grep -q 'BENCH FAIL' $$log; then \
	    echo "$$run: FAIL, as it must: $$(grep -m 1 'BENCH FAIL' $$log)"; \
	  else \
	    echo "$$run: not failed by a check"; wrong=$$((wrong+1)); \
	  fi; \
	done; \
	for run in $(METAL_CASES); do \
	  log=$(abspath $(METAL_BENCH_DIR))/unpatched/$$run.log; count=$$((count+1)); \
	  (cd $(METAL_CASES_ROOT) && $(call metal_run,$(abspath $(METAL_BENCH_BINARY)),+test=$$run,$$log.patched); \
	   [ $$passed -eq 1 ]) || { echo "$$run: fails on the patched RTL"; wrong=$$((wrong+1)); continue; }; \
	  (cd $(METAL_CASES_ROOT) && $(call metal_run,$(abspath $(BENCH_BINARY)),+test=$$run,$$log); \
	   [ $$passed -eq 0 ]) && grep -q 'BENCH FAIL' $$log \
	    && echo "$$run: passes patched, FAIL unpatched: $$(grep -m 1 'BENCH FAIL' $$log)" \
	    || { echo "$$run: not failed by a check on rtl/"; wrong=$$((wrong+1)); }; \
	done; \
	echo "metal-bench-unpatched: $$((count-wrong)) of $$count runs failed on rtl/ as they must"; \
	test $$wrong -eq 0

# line rate of the no_credit flow at credit zero, from the last beats in a trace of its run;
# the figure is also seen to fail on a trace with one gap and on the trace of rtl/
METAL_LINE_RATE_RUN := commands_no_credit
METAL_LINE_RATE := $(METAL_BENCH_DIR)/line_rate
METAL_LINE_RATE_CHECK = python3 eco/metal/line_rate.py --events tests/cases/$(METAL_LINE_RATE_RUN)/events.hex \
                        --note "no_credit line rate"

metal-line-rate: $(METAL_BENCH_BINARY) $(BENCH_BINARY)
	@mkdir -p $(METAL_LINE_RATE)
	@$(call metal_run,$(METAL_BENCH_BINARY),+test=$(METAL_LINE_RATE_RUN) +trace,$(METAL_LINE_RATE)/patched.log)
	$(METAL_LINE_RATE_CHECK) $(METAL_LINE_RATE)/patched.log
	@first=$$(grep -m 1 -o '^// frame [0-9]*: [0-9]* bytes, no_credit line rate' \
	  tests/cases/$(METAL_LINE_RATE_RUN)/events.hex | cut -d' ' -f3 | tr -d :); \
	awk -v from=$$((first + 100)) '$$3 == "frame" && $$4 >= from && /last beat taken/ \
	  { sub(":", "", $$2); $$2 = ($$2 + 4) ":" } { print }' $(METAL_LINE_RATE)/patched.log > $(METAL_LINE_RATE)/gap.log
	@$(call metal_run,$(BENCH_BINARY),+test=$(METAL_LINE_RATE_RUN) +trace,$(METAL_LINE_RATE)/unpatched.log)
	@for bad in gap unpatched; do \
	  if $(METAL_LINE_RATE_CHECK) $(METAL_LINE_RATE)/$$bad.log > $(METAL_LINE_RATE)/$$bad.txt 2>&1; then \
	    echo "metal-line-rate: the $$bad trace passed"; exit 1; \
	  fi; \
	  echo "metal-line-rate: the $$bad trace fails, as it must: $$(tail -n 1 $(METAL_LINE_RATE)/$$bad.txt)"; \
	done
