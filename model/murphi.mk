# murphi models of the flow-state messages and the slot pipeline, outside ci

MURPHI_DIR := $(BUILD)/murphi
MURPHI_MODELS := flow_messages reassembly_messages slot_pipeline
MURPHI_FLAGS := --threads 2 --pack-state off --set-capacity 1073741824 --deadlock-detection stuck
MURPHI_TIME_LIMIT := 300

.PHONY: model

# a model passes on exit 0 with "No error found" in its log, within the time limit
model:
	@command -v rumur > /dev/null || { echo "model: rumur is not on PATH (Debian package rumur)" >&2; exit 1; }
	@mkdir -p $(MURPHI_DIR)
	@failed=0; \
	for name in $(MURPHI_MODELS); do \
	  log=$(MURPHI_DIR)/$$name.log; \
	  rm -f $$log; \
	  if ! rumur $(MURPHI_FLAGS) --output $(MURPHI_DIR)/$$name.c model/murphi/$$name.m; then \
	    echo "$$name: failed to translate"; failed=$$((failed+1)); continue; \
	  fi; \
	  if ! cc -O2 -mcx16 -o $(MURPHI_DIR)/$$name $(MURPHI_DIR)/$$name.c -lpthread; then \
	    echo "$$name: failed to compile"; failed=$$((failed+1)); continue; \
	  fi; \
	  start=$$(date +%s); \
	  timeout $(MURPHI_TIME_LIMIT) $(MURPHI_DIR)/$$name > $$log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states, ' $$log | tail -n 1 | awk '{print $$1}'); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "$$name: passed, $${states} states in $${seconds} s"; \
	  else \
	    if [ $$status -eq 124 ]; then echo "$$name: over $(MURPHI_TIME_LIMIT) s"; fi; \
	    grep -A 2 'error trace for' $$log; \
	    grep '^Rule' $$log | head -n 60; \
	    tail -n 5 $$log; \
	    echo "$$name: failed"; failed=$$((failed+1)); \
	  fi; \
	done; \
	test $$failed -eq 0
