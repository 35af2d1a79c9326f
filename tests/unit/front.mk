# unit tests of the front end: ingress, fcs, header extractor, checksums and request former

FRONT_BUILD := $(BUILD)/rtl_front
FRONT_THREADS ?= 4
FRONT_SEEDS ?= 1 2
FRONT_SIM_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(FRONT_THREADS)
FRONT_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv

FRONT_RTL := rtl/palmas_pkg.sv rtl/palmas_clock_gate.sv rtl/rx_ingress.sv rtl/rx_fcs.sv rtl/hdr_extract.sv \
  rtl/csum_unit_compress.sv rtl/csum_unit.sv rtl/flow_request.sv
FRONT_TOPS := rx_ingress rx_fcs hdr_extract csum_unit flow_request

.PHONY: unit-front unit-front-lint

# one simulator build a bench, with the whole front end in it
$(FRONT_BUILD)/%_tb/bench: $(FRONT_RTL) $(FRONT_MODELS) tests/unit/%_tb.sv
	@mkdir -p $(@D)
	verilator $(FRONT_SIM_FLAGS) --top-module $*_tb -Mdir $(@D) -o bench \
	  $(FRONT_RTL) $(FRONT_MODELS) tests/unit/$*_tb.sv > $(@D)/build.log 2>&1

$(FRONT_BUILD)/frames.%/count.txt: tests/unit/hdr_extract_frames.py
	python3 tests/unit/hdr_extract_frames.py $(@D) $* > /dev/null

FRONT_BENCHES := $(foreach top,$(FRONT_TOPS),$(FRONT_BUILD)/$(top)_tb/bench)
FRONT_VECTORS := $(foreach seed,$(FRONT_SEEDS),$(FRONT_BUILD)/frames.$(seed)/count.txt)

# every run must end on its PASS line: back to back and with gaps, for each seed of vectors
unit-front: $(FRONT_BENCHES) $(FRONT_VECTORS)
	@passed=0; failed=0; \
	for seed in $(FRONT_SEEDS); do \
	  for run in "rx_ingress +seed=$$seed" "rx_fcs +seed=$$seed" \
	             "hdr_extract +vectors=$(FRONT_BUILD)/frames.$$seed +gap=0" \
	             "hdr_extract +vectors=$(FRONT_BUILD)/frames.$$seed +gap=30" \
	             "csum_unit +vectors=$(FRONT_BUILD)/frames.$$seed +gap=0" \
	             "csum_unit +vectors=$(FRONT_BUILD)/frames.$$seed +gap=30" \
	             "flow_request +seed=$$seed"; do \
	    set -- $$run; top=$$1; shift; \
	    log=$(FRONT_BUILD)/$$top.$$seed.$$(echo "$$@" | tr -c 'a-z0-9\n' '_').log; \
	    timeout 120 $(FRONT_BUILD)/$${top}_tb/bench +verilator+seed+$$seed "$$@" > $$log 2>&1; \
	    if tail -n 20 $$log | grep -q "^TEST PASS" && ! grep -q "%Error" $$log; then \
	      passed=$$((passed+1)); \
	    else \
	      failed=$$((failed+1)); echo "$$top $$* failed: $$log"; \
	    fi; \
	  done; \
	done; \
	echo "unit-front: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# record ports of which a unit reads only some fields
define FRONT_WAIVERS
`verilator_config
lint_off -rule UNUSEDSIGNAL -file "*rtl/rx_fcs.sv" -match "*'beat'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/hdr_extract.sv" -match "*'beat'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/hdr_extract.sv" -match "*'settings'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/csum_unit.sv" -match "*'hdr'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/flow_request.sv" -match "*'hdr'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/flow_request.sv" -match "*'settings'*"
endef
export FRONT_WAIVERS

# lint of each unit on its own, in both front ends
unit-front-lint:
	@mkdir -p $(FRONT_BUILD)
	@echo "$$FRONT_WAIVERS" > $(FRONT_BUILD)/waivers.vlt
	@for top in $(FRONT_TOPS); do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-SYMRSVDWORD --top-module $$top \
	    $(FRONT_BUILD)/waivers.vlt $(FRONT_RTL) $(FRONT_MODELS) || exit 1; \
	done
	yosys -q -p "read_slang $(FRONT_RTL) $(FRONT_MODELS) $(foreach top,$(FRONT_TOPS),--top $(top)); hierarchy; proc; check -assert"
