# palmas_toe: RTL, bench, flow and sign-off

SHELL := /bin/bash
TOP := palmas_toe
BUILD := build
SIGNOFF_CONFIG := signoff/$(TOP).toml
THREADS ?= 8

.PHONY: all ci clean

all: place

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include model/model.mk
include model/murphi.mk
include $(wildcard tests/unit/*.mk)
-include scripts/checks.mk
include scripts/area.mk
include eco/eco.mk
include eco/metal_source.mk
include eco/metal.mk

# ci: every step runs, and the summary line counts them
CI_STEPS ?= ci-function ci-flow ci-equivalence ci-early ci-floorplan ci-eco-scripts ci-core-reset

ci:
	@mkdir -p $(BUILD)/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1; then \
	    passed=$$((passed+1)); echo "$$step: passed"; \
	  else \
	    failed=$$((failed+1)); echo "$$step: failed"; tail -n 40 $(BUILD)/ci/$$step.log; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_function

clean:
	rm -rf $(BUILD)/*
