# cells, area, leakage and power of a finished layout by unit, against its sign-off run

BUILD ?= build
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
AREA_LAYOUT ?= $(BUILD)/flow
AREA_POWER ?= $(BUILD)/signoff/full
AREA_PERIOD ?= 0.8695
AREA_NAME ?= $(notdir $(abspath $(AREA_LAYOUT)))
AREA_LIMITS ?= signoff/palmas_toe.limits.toml
AREA_OUT := $(BUILD)/area/$(AREA_NAME)
AREA_CORNERS := SS TT
AREA_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

.PHONY: area-report area-fault

# $(call area_table,SIGNOFF_RUN_FOLDER); the script imports the picture script, which needs KLayout's Python module
area_table = $(or $(PYTHON_EXE),python3) scripts/area_by_unit.py $(AREA_LAYOUT)/final/palmas_toe.def --lef $(AREA_LEFS) \
  --power $(1)/power/instances.tsv --report $(1)/report.json \
  --leakage $(foreach corner,$(AREA_CORNERS),$(corner)=$(AREA_OUT)/leakage_$(corner).tsv) \
  --limits $(AREA_LIMITS) --period $(AREA_PERIOD)

area-report: $(foreach corner,$(AREA_CORNERS),$(AREA_OUT)/leakage_$(corner).tsv)
	$(call area_table,$(AREA_POWER)) > $(AREA_OUT)/units.part || { rm -f $(AREA_OUT)/units.part; exit 1; }
	mv $(AREA_OUT)/units.part $(AREA_OUT)/units.rst
	@cat $(AREA_OUT)/units.rst

# one openroad run a corner, one thread each, so that make -j 2 takes both corners at once
$(AREA_OUT)/leakage_%.tsv: $(AREA_LAYOUT)/final/palmas_toe.def scripts/area_by_unit.tcl
	@mkdir -p $(AREA_OUT)
	set -o pipefail; AREA_DEF=$< AREA_CORNER=$* AREA_LEAKAGE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_splash -threads 1 -exit scripts/area_by_unit.tcl 2>&1 | tee $(AREA_OUT)/leakage_$*.log > /dev/null

# the same table from a copy of the power table cut short, which it must fail
area-fault: $(foreach corner,$(AREA_CORNERS),$(AREA_OUT)/leakage_$(corner).tsv)
	@mkdir -p $(AREA_OUT)/fault/power
	head -c 30000000 $(AREA_POWER)/power/instances.tsv > $(AREA_OUT)/fault/power/instances.tsv
	cp $(AREA_POWER)/report.json $(AREA_OUT)/fault/report.json
	@if $(call area_table,$(AREA_OUT)/fault) > $(AREA_OUT)/fault/units.log 2>&1; then \
	  echo "area-fault: the table passed a truncated power file"; exit 1; \
	fi
	@grep -h '^area_by_unit:' $(AREA_OUT)/fault/units.log | head -n 4
	@echo "area-fault: the table failed on a truncated power file, as it must"
