# timing ECO revision: core_clk at 0.840 ns by repair rounds on the routed base

ECO_BASE ?= $(FLOW_BUILD)/final
ECO_BUILD := $(BUILD)/eco
ECO_CONFIG := signoff/palmas_toe_eco.toml
ECO_PERIOD := 840
ECO_SETUP_MARGIN ?= 20
ECO_ROUNDS := 1 2 3
ECO_FINAL := $(ECO_BUILD)/final
ECO_SCRIPTS := eco/timing.tcl $(FLOW_SCRIPTS)
# the rounds, the trials and the metal stage run at one thread count whatever THREADS is, since the router's result
# follows it, and the metal revision must be the layout that its trial timed
ECO_THREADS := 6

# a round's trial of the credit bypass: the metal revision's change made on a copy of the round's layout
credit_trial = $(ECO_BUILD)/round$(1)/credit
credit_spef = $(BUILD)/signoff/eco_round$(1)_credit/parasitics/$(2).spef

# sign-off's own extraction of a round's DEF, one SPEF a corner
eco_spef = $(BUILD)/signoff/eco_$(1)/parasitics/$(2).spef

# $(call eco_session,SCRIPT,ROUND,SPEF_ROUND,SETTINGS)
eco_session = mkdir -p $(ECO_BUILD)/$(2) && set -o pipefail && FLOW_BUILD=$(CURDIR)/$(ECO_BUILD) CORE_PERIOD=$(ECO_PERIOD) \
              FLOW_THREADS=$(ECO_THREADS) \
              ECO_ROUND=$(2) ECO_SPEF_SS=$(call eco_spef,$(3),SS) ECO_SPEF_FF=$(call eco_spef,$(3),FF) $(4) \
              $(call layout,eco/$(1).tcl) 2>&1 | tee $(ECO_BUILD)/$(2)/$(1).log > /dev/null

# a round meets when setup and hold pass at both corners on its own extraction
eco_met = awk '/_wns_/ && $$2 < 0 { missed = 1 } END { exit missed }' $(ECO_BUILD)/$(1)/timing.txt

# a round's trial meets when the layout with the bypass meets setup and hold at both corners and breaks no slew,
# capacitance or fanout limit (exit 0; 1 when it misses, 2 when its verdict cannot be read)
credit_met = python3 eco/trial_verdict.py $(call credit_trial,$(1))/verdict.txt

.PRECIOUS: $(call eco_spef,round%,SS) $(ECO_BUILD)/round%/timing.txt $(ECO_BUILD)/round%/equivalence.txt \
           $(ECO_BUILD)/round%/credit/final/palmas_toe.odb $(ECO_BUILD)/round%/credit/verdict.txt
.PHONY: eco-rounds eco-final eco-gds eco-paths

eco-rounds: $(ECO_BUILD)/round0/report.txt eco-final

# round 0 is the base as the flow left it
$(ECO_BUILD)/round0/palmas_toe.odb: $(ECO_BASE)/palmas_toe.odb $(ECO_BASE)/palmas_toe.def $(ECO_BASE)/palmas_toe.v
	@mkdir -p $(@D)
	ln -sf $(abspath $^) $(@D)/

$(call eco_spef,round%,SS): $(ECO_BUILD)/round%/palmas_toe.odb
	signoff run $(ECO_CONFIG) --only parasitics -j 4 -D eco_def=$(ECO_BUILD)/round$*/palmas_toe.def \
	  --out $(BUILD)/signoff/eco_round$*

# timing of a round on sign-off's parasitics, with the worst paths of each corner
$(ECO_BUILD)/round%/timing.txt: $(ECO_BUILD)/round%/palmas_toe.odb $(call eco_spef,round%,SS) eco/measure.tcl $(ECO_SCRIPTS)
	$(call eco_session,measure,round$*,round$*)

# The credit bypass of the metal revision tried on a round's layout, which is the next round's start and, if the
# round is taken, the metal revision's: made in metal on a copy, timed on sign-off's extraction of the copy, and set
# against the round's own slack at the same ends. The ends that it slows, with their delays, are the next round's
# known change; the copy's setup, hold and electrical figures are its verdict.
$(ECO_BUILD)/round%/credit/final/palmas_toe.odb: $(ECO_BUILD)/round%/palmas_toe.odb eco/metal.tcl $(ECO_SCRIPTS)
	rm -rf $(call credit_trial,$*)
	$(MAKE) --no-print-directory metal-layout METAL_BUILD=$(call credit_trial,$*) METAL_FROM=$(ECO_BUILD)/round$*

$(ECO_BUILD)/round%/credit/verdict.txt: $(ECO_BUILD)/round%/credit/final/palmas_toe.odb $(call eco_spef,round%,SS) \
                                       eco/measure.tcl eco/credit_ends.tcl eco/credit_ends.py
	signoff run $(ECO_CONFIG) --only parasitics -j 4 -D eco_def=$(call credit_trial,$*)/final/palmas_toe.def \
	  --out $(BUILD)/signoff/eco_round$*_credit
	set -o pipefail; FLOW_BUILD=$(CURDIR)/$(call credit_trial,$*) CORE_PERIOD=$(ECO_PERIOD) ECO_ROUND=final \
	  ECO_SPEF_SS=$(call credit_spef,$*,SS) ECO_SPEF_FF=$(call credit_spef,$*,FF) \
	  $(call layout,eco/measure.tcl) 2>&1 | tee $(call credit_trial,$*)/measure.log > /dev/null
	set -o pipefail; FLOW_BUILD=$(CURDIR)/$(call credit_trial,$*) CORE_PERIOD=$(ECO_PERIOD) ECO_ROUND=final \
	  ECO_SPEF_SS=$(call credit_spef,$*,SS) ECO_SPEF_FF=$(call credit_spef,$*,FF) \
	  CREDIT_OUT=$(call credit_trial,$*)/ends_trial.txt CREDIT_NETS_OUT=$(call credit_trial,$*)/nets_trial.txt \
	  $(call layout,eco/credit_ends.tcl) 2>&1 | tee $(call credit_trial,$*)/ends_trial.log > /dev/null
	set -o pipefail; FLOW_BUILD=$(CURDIR)/$(ECO_BUILD) CORE_PERIOD=$(ECO_PERIOD) ECO_ROUND=round$* \
	  ECO_SPEF_SS=$(call eco_spef,round$*,SS) ECO_SPEF_FF=$(call eco_spef,round$*,FF) \
	  CREDIT_ENDS=$(call credit_trial,$*)/ends_trial.txt CREDIT_OUT=$(call credit_trial,$*)/ends_eco.txt \
	  $(call layout,eco/credit_ends.tcl) 2>&1 | tee $(call credit_trial,$*)/ends_eco.log > /dev/null
	python3 eco/credit_ends.py $(call credit_trial,$*)/ends_eco.txt $(call credit_trial,$*)/ends_trial.txt \
	  --run "the layout of ECO round $*" -o $(call credit_trial,$*)/credit_bypass_ends.txt
	count=$$(python3 eco/electrical.py $(call credit_trial,$*)/final/reports/electrical.txt) && \
	  { cat $(call credit_trial,$*)/final/timing.txt; echo "electrical_violations $$count"; } > $@.tmp && mv $@.tmp $@
	cat $@

# a round repairs the failing ends of the round before it, timed on that round's extraction, with the ends that the
# bypass slows on that round's layout held to their delays and the nets that it leaves over a limit buffered
define eco_round
$(ECO_BUILD)/round$(1)/palmas_toe.odb: $(ECO_BUILD)/round$(2)/palmas_toe.odb $(call eco_spef,round$(2),SS) \
                                       $(ECO_BUILD)/round$(2)/credit/verdict.txt eco/round.tcl $(ECO_SCRIPTS)
	start=$$$$(date +%s); \
	$(call eco_session,round,round$(1),round$(2),ECO_FROM=round$(2) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_KNOWN_CHANGE=$(CURDIR)/$(ECO_BUILD)/round$(2)/credit/credit_bypass_ends.txt \
	  ECO_KNOWN_NETS=$(CURDIR)/$(ECO_BUILD)/round$(2)/credit/nets_trial.txt) && \
	echo "round_seconds $$$$(( $$$$(date +%s) - start ))" > $(ECO_BUILD)/round$(1)/seconds.txt
$(ECO_BUILD)/round$(1)/report.txt: $(ECO_BUILD)/round$(1)/equivalence.txt
endef
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round),$(word $(round),0 $(ECO_ROUNDS)))))

# every round is proved equal to the RTL, like the base, and to the base's netlist register by register
$(ECO_BUILD)/round%/equivalence.txt: $(ECO_BUILD)/round%/palmas_toe.odb
	set -o pipefail; $(call equivalence,$(ECO_BUILD)/round$*/palmas_toe.v,$(FLOW_BUILD)/synth/stages, \
	  $(ECO_BUILD)/round$*/equivalence_rtl,$(RTL_FILES)) 2>&1 | tee $(ECO_BUILD)/round$*/equivalence_rtl.log > /dev/null
	set -o pipefail; $(call equivalence_to_netlist,$(ECO_BUILD)/round$*/palmas_toe.v,$(ECO_BASE)/palmas_toe.v, \
	  $(ECO_BUILD)/round$*/equivalence_base) 2>&1 | tee $(ECO_BUILD)/round$*/equivalence_base.log > /dev/null
	for proof in rtl base; do \
	  echo "equivalence_$$proof $$(grep -o 'Verdict: [A-Z-]* (exit [0-9])' $(ECO_BUILD)/round$*/equivalence_$$proof.log | tail -1)"; \
	done > $@

# a round's figures: timing on sign-off's extraction, instances changed since the base, SLVT share
$(ECO_BUILD)/round%/report.txt: $(ECO_BUILD)/round%/timing.txt eco/changes.py scripts/check_vt.py
	set -o pipefail; { cat $<; \
	  python3 eco/changes.py $(ECO_BASE)/palmas_toe.def $(ECO_BUILD)/round$*/palmas_toe.def; \
	  python3 scripts/check_vt.py $(ECO_BUILD)/round$*/palmas_toe.def; \
	  cat $(wildcard $(ECO_BUILD)/round$*/seconds.txt $(ECO_BUILD)/round$*/equivalence.txt); } | tee $@

# rounds run until one meets and the bypass tried on it meets too, and that round, its equivalence proved, is the
# ECO revision; a round that meets without room for the bypass gives the next round its trial's ends
eco-final: $(ECO_FINAL)/palmas_toe.odb
$(ECO_FINAL)/palmas_toe.odb: $(ECO_BUILD)/round$(firstword $(ECO_ROUNDS))/report.txt
	@for round in $(ECO_ROUNDS); do \
	  $(MAKE) --no-print-directory $(ECO_BUILD)/round$$round/report.txt || exit 1; \
	  if $(call eco_met,round$$round); then \
	    $(MAKE) --no-print-directory $(ECO_BUILD)/round$$round/credit/verdict.txt || exit 1; \
	    verdict=0; $(call credit_met,$$round) || verdict=$$?; \
	    if [ $$verdict -gt 1 ]; then exit 1; fi; \
	    if [ $$verdict -eq 1 ]; then \
	      echo "eco: round $$round meets, but not with the credit bypass"; \
	      continue; \
	    fi; \
	    echo "eco: round $$round meets, with the credit bypass too"; \
	    mkdir -p $(@D) $(ECO_BUILD)/logs; \
	    cp $(foreach type,odb def v spef,$(ECO_BUILD)/round$$round/palmas_toe.$(type)) $(@D)/; \
	    echo "round$$round" > $(@D)/round.txt; \
	    exit 0; \
	  fi; \
	done; \
	echo "eco: no round of $(ECO_ROUNDS) meets"; \
	if [ -n "$(ECO_ACCEPT_MISS)" ]; then \
	  best=$$(for round in $(ECO_ROUNDS); do \
	    echo "$$(awk '/^setup_wns_SS/ { print $$2 }' $(ECO_BUILD)/round$$round/timing.txt) $$round"; done | sort -g | tail -1 | cut -d' ' -f2); \
	  echo "eco: round $$best, the best, is taken as the ECO revision, which misses (ECO_ACCEPT_MISS)"; \
	  mkdir -p $(@D); cp $(foreach type,odb def v spef,$(ECO_BUILD)/round$$best/palmas_toe.$(type)) $(@D)/; \
	  echo "round$$best" > $(@D)/round.txt; echo "setup missed" > $(@D)/missed.txt; exit 0; \
	fi; \
	exit 1

# the twenty worst setup paths of the base at the ECO's period, with their slack in the ECO revision
eco-paths: $(ECO_FINAL)/palmas_toe.odb eco/worst_paths.py
	python3 eco/worst_paths.py $(ECO_BUILD)/round0/reports/setup_paths_SS.txt --count 20 \
	  --after $(ECO_BUILD)/$$(cat $(ECO_FINAL)/round.txt)/reports/setup_paths_SS.txt > runs/eco_base_paths.txt

# the ECO revision by unit, with the instances changed since the base marked
.PHONY: image-eco
image-eco: $(ECO_FINAL)/palmas_toe.odb
	$(or $(PYTHON_EXE),python3) scripts/layout_picture.py $(ECO_FINAL)/palmas_toe.def $(ECO_FINAL)/palmas_toe_units.png \
	  --lef $(CELL_LEFS) --changed $(ECO_BASE)/palmas_toe.def

# the flow's own GDS rule, run on the ECO's folder
eco-gds: $(ECO_FINAL)/palmas_toe.gds
$(ECO_FINAL)/palmas_toe.gds: $(ECO_FINAL)/palmas_toe.odb
	rm -f $@
	@mkdir -p $(ECO_BUILD)/logs
	$(MAKE) --no-print-directory -f flow/flow.mk -o $< FLOW_BUILD=$(ECO_BUILD) $@

# the whole sign-off of the ECO revision with its figures recorded (RELEASE=1: the release run), then the project's
# own checks and the port register check on its netlist, DEF and database
ECO_CHECKS := SCAN_NETLIST=$(ECO_FINAL)/palmas_toe.v VT_DESIGN=$(ECO_FINAL)/palmas_toe.def \
              PLACED_DEF=$(ECO_FINAL)/palmas_toe.def XPROP_RUNS=eco=$(ECO_FINAL)/palmas_toe.v CHECKS_BUILD=$(BUILD)/checks_eco

.PHONY: signoff-eco views-eco
signoff-eco: eco-gds
	@status=0; \
	signoff run $(ECO_CONFIG) -j 4 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/eco_$(SIGNOFF_RUN) || status=1; \
	$(MAKE) --no-print-directory checks $(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory -o $(ECO_FINAL)/palmas_toe.odb port-registers FLOW_BUILD=$(ECO_BUILD) \
	  CORE_PERIOD=$(ECO_PERIOD) || status=1; \
	exit $$status

# the ECO revision's hand-off views, at its own period
views: views-eco
views-eco: $(ECO_FINAL)/palmas_toe.gds
	$(call write_views,$(ECO_BUILD),$(VIEWS_BUILD)/eco,$(ECO_PERIOD))

# the credit bypass tried on each round up to the ECO revision, with the ends that it slows and its verdict
.PHONY: credit-trial
credit-trial: $(ECO_FINAL)/palmas_toe.odb
	@for round in 0 $(ECO_ROUNDS); do \
	  if [ -f $(ECO_BUILD)/round$$round/credit/verdict.txt ]; then \
	    echo "== round $$round"; cat $(ECO_BUILD)/round$$round/credit/verdict.txt \
	      $(ECO_BUILD)/round$$round/credit/credit_bypass_ends.txt; \
	  fi; \
	done

# the scripts that judge a trial of the bypass, on good and bad inputs
.PHONY: ci-eco-scripts
ci-eco-scripts:
	python3 tests/eco_trial_faults.py
