# synthesis, floorplan, power grid, scan, placement, clock tree, routing and GDS of palmas_toe

FLOW_BUILD := $(BUILD)/flow
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CORE_PERIOD ?= 869.5
FLOW_THREADS := $(THREADS)
FLOW_NETLIST := $(CURDIR)/$(FLOW_BUILD)/synth/palmas_toe.v
export PLATFORM_DIR CORE_PERIOD FLOW_THREADS FLOW_NETLIST

# the design's file list, in the order that design.json gives
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/palmas_pkg.sv $(filter-out rtl/palmas_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

FLOW_SDC := flow/palmas_toe_func.sdc flow/palmas_toe_common.sdc
FLOW_SCRIPTS := flow/settings.tcl $(LAYOUT_HOOKS)
STAGE_DB = $(FLOW_BUILD)/$(1)/palmas_toe.odb

# runs one layout script and keeps its log; a constraint that names nothing stops the flow
define run_stage
	@mkdir -p $(FLOW_BUILD)/logs
	set -o pipefail; FLOW_BUILD=$(CURDIR)/$(FLOW_BUILD) $(call layout,flow/$(1).tcl) 2>&1 | tee $(FLOW_BUILD)/logs/$(1).log > /dev/null
	@if grep -E '$(LAYOUT_UNMATCHED)' $(FLOW_BUILD)/logs/$(1).log; then echo "$(1): a constraint matches nothing"; exit 1; fi
endef

.PHONY: synth floorplan pdn place-global spares scan place cts global-route detail-route eco gds signoff flow-check \
        port-registers ci-flow ci-equivalence ci-early ci-floorplan ir image image-routed \
        hold-classes hold-ports scan-ends extraction-compare sram-hold port-registers-fault

synth: $(FLOW_BUILD)/synth/palmas_toe.v
$(FLOW_BUILD)/synth/palmas_toe.v: $(RTL_FILES) $(FLOW_SDC) $(SYNTH_SCRIPT)
	@mkdir -p $(FLOW_BUILD)/synth $(FLOW_BUILD)/logs
	set -o pipefail; $(call synthesize,$(FLOW_BUILD)/synth,flow/palmas_toe_func.sdc,$(RTL_FILES)) 2>&1 \
	  | tee $(FLOW_BUILD)/logs/synth.log > /dev/null
	@grep -h "cells" $(FLOW_BUILD)/synth/area.txt $(FLOW_BUILD)/synth/cell_usage.txt | head -3

floorplan: $(call STAGE_DB,floorplan)
$(call STAGE_DB,floorplan): $(FLOW_BUILD)/synth/palmas_toe.v flow/floorplan.tcl flow/scan_swap.tcl flow/reset_mux.tcl \
                            $(FLOW_SCRIPTS) $(FLOW_SDC)
	$(call run_stage,floorplan)

pdn: $(call STAGE_DB,pdn)
$(call STAGE_DB,pdn): $(call STAGE_DB,floorplan) flow/pdn.tcl
	$(call run_stage,pdn)

place-global: $(call STAGE_DB,place_global)
$(call STAGE_DB,place_global): $(call STAGE_DB,pdn) flow/place_global.tcl
	$(call run_stage,place_global)

# spare cells for later metal-only changes, placed among the logic before the scan stitch
spares: $(call STAGE_DB,spares)
$(call STAGE_DB,spares): $(call STAGE_DB,place_global) flow/spares.tcl
	$(call run_stage,spares)

scan: $(call STAGE_DB,scan)
$(call STAGE_DB,scan): $(call STAGE_DB,spares) flow/scan_stitch.tcl
	$(call run_stage,scan_stitch)

place: $(call STAGE_DB,place)
$(call STAGE_DB,place): $(call STAGE_DB,scan) flow/place.tcl
	$(call run_stage,place)

cts: $(call STAGE_DB,cts)
$(call STAGE_DB,cts): $(call STAGE_DB,place) flow/cts.tcl flow/scan_restitch.tcl
	$(call run_stage,cts)

global-route: $(call STAGE_DB,global_route)
$(call STAGE_DB,global_route): $(call STAGE_DB,cts) flow/global_route.tcl
	$(call run_stage,global_route)

detail-route: $(call STAGE_DB,detail_route)
$(call STAGE_DB,detail_route): $(call STAGE_DB,global_route) flow/detail_route.tcl
	$(call run_stage,detail_route)

# the last repairs on the routed database, then the final database, DEF and netlist
eco: $(call STAGE_DB,final)
$(call STAGE_DB,final): $(call STAGE_DB,detail_route) flow/eco.tcl
	$(call run_stage,eco)

# GDS: the kit's cell layouts merged into the final DEF, streamed with the platform's layer map; the SRAMs
# have no layout and stay empty references
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds: $(FLOW_BUILD)/final/palmas_toe.gds
$(FLOW_BUILD)/final/palmas_toe.gds: $(call STAGE_DB,final)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_BUILD)/final/klayout.lyt --lef-files $(CELL_LEFS) --reference-dir $(FLOW_BUILD)/final
	set -o pipefail; GDS_ALLOW_EMPTY='fakeram_256x(64|128)$$' klayout -zz -rd design_name=palmas_toe \
	  -rd in_def=$(FLOW_BUILD)/final/palmas_toe.def -rd in_files="$(CELL_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/final/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_BUILD)/logs/gds.log > /dev/null

# hand-off views of a routed revision: the abstract, a timing view for each corner and the constraints of each
# mode, beside copies of the GDS, the routed netlist and the parasitics
VIEWS_BUILD ?= $(BUILD)/views
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift

# $(call views_session,LAYOUT_BUILD,OUT,PERIOD,SETTING,LOG)
views_session = FLOW_BUILD=$(abspath $(1)) VIEWS_OUT=$(abspath $(2)) CORE_PERIOD=$(3) $(4) \
                $(call layout,flow/views.tcl) 2>&1 | tee $(2)/logs/$(5).log > /dev/null

# $(call write_views,LAYOUT_BUILD,OUT,PERIOD): LAYOUT_BUILD/final holds the routed database, netlist, SPEF and GDS
define write_views
	@mkdir -p $(2)/logs
	@rm -f $(2)/palmas_toe* $(2)/logs/*
	@set -o pipefail; for mode in $(VIEWS_MODES); do \
	  $(call views_session,$(1),$(2),$(3),VIEWS_MODE=$$mode,$$mode) && test -s $(2)/palmas_toe_$$mode.sdc || exit 1; \
	done
	@test -s $(2)/palmas_toe.lef
	@set -o pipefail; for corner in $(VIEWS_CORNERS); do \
	  TIMEFORMAT="$$corner: %R s"; \
	  { time $(call views_session,$(1),$(2),$(3),VIEWS_CORNER=$$corner,$$corner); } 2>> $(2)/logs/times.txt || exit 1; \
	  test -s $(2)/palmas_toe_$$corner.lib || exit 1; \
	done
	@cat $(2)/logs/times.txt
	@if grep -E '$(LAYOUT_UNMATCHED)' $(2)/logs/*.log; then echo "views: a constraint matches nothing"; exit 1; fi
	cp $(1)/final/palmas_toe.gds $(1)/final/palmas_toe.v $(1)/final/palmas_toe.spef $(2)/
endef

.PHONY: views views-base
views: views-base

views-base: $(FLOW_BUILD)/final/palmas_toe.gds
	$(call write_views,$(FLOW_BUILD),$(VIEWS_BUILD)/base,$(CORE_PERIOD))

# the whole sign-off of each revision, both modes and every corner, with its figures recorded, and the project's
# own checks on it; RELEASE=1 makes it the release run instead, which compares the figures with the record
SIGNOFF_FLAGS := $(if $(RELEASE),--release,--record)
SIGNOFF_RUN := $(if $(RELEASE),release,full)

# The ECO and metal revisions' layouts need only the base's routed database, and the ECO rounds' extractions are
# partial sign-off runs, so both layouts are built beside the base's whole sign-off. The ECO and metal revisions'
# whole sign-offs then run side by side, and the hand-off views of all three follow them.
signoff:
	@$(MAKE) --no-print-directory gds
	@mkdir -p $(BUILD)/logs
	@status=0; \
	echo "signoff: the ECO and metal layouts are built beside, log $(BUILD)/logs/eco_metal_gds.log"; \
	{ $(MAKE) --no-print-directory eco-gds && $(MAKE) --no-print-directory metal-gds metal-synth; } \
	  > $(BUILD)/logs/eco_metal_gds.log 2>&1 & layouts=$$!; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	if wait $$layouts; then tail -n 20 $(BUILD)/logs/eco_metal_gds.log; \
	else tail -n 20 $(BUILD)/logs/eco_metal_gds.log; echo "signoff: the ECO or metal layout failed"; exit 1; fi; \
	$(MAKE) --no-print-directory signoff-eco > $(BUILD)/logs/signoff_eco.log 2>&1 & eco=$$!; \
	$(MAKE) --no-print-directory signoff-metal > $(BUILD)/logs/signoff_metal.log 2>&1 || status=1; \
	wait $$eco || status=1; \
	cat $(BUILD)/logs/signoff_eco.log $(BUILD)/logs/signoff_metal.log; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status

.PHONY: signoff-base
signoff-base: gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(SIGNOFF_RUN) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory port-registers || status=1; \
	exit $$status

# the bump points of the sign-off configuration follow the grid
signoff/palmas_toe.bumps.toml: $(call STAGE_DB,pdn) scripts/bumps.py
	python3 scripts/bumps.py $(FLOW_BUILD)/pdn/palmas_toe.def $@

# static drop at the first placement, with estimated power and the bump sources
ir: $(call STAGE_DB,place) signoff/palmas_toe.bumps.toml
	IR_DEF=$(FLOW_BUILD)/place/palmas_toe.def IR_BUMPS=signoff/palmas_toe.bumps.toml IR_OUT=$(FLOW_BUILD)/ir \
	  openroad -exit scripts/ir_estimate.tcl 2>&1 | tee $(FLOW_BUILD)/logs/ir.log

image: $(call STAGE_DB,place)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_BUILD)/place/palmas_toe.def IMAGE_PNG=$(FLOW_BUILD)/place/palmas_toe.png \
	  openroad -exit flow/image.tcl > $(FLOW_BUILD)/logs/image.log 2>&1

# registers on port paths against their clock's mean arrival, after the tree and on the final database
port-registers: export CHECK_STAGE := final
port-registers: $(call STAGE_DB,final)
	$(call run_stage,port_registers)

# hold buffers by the class of the pins they delay, with cells, area and leakage of the block
hold-classes: $(call STAGE_DB,final)
	$(call run_stage,hold_classes)
	@cat $(FLOW_BUILD)/reports/hold_classes.txt

# hold buffers behind each interface's inputs, and the hold requirement that a minimum input delay would meet
hold-ports: $(call STAGE_DB,final)
	$(call run_stage,hold_ports)
	@cat $(FLOW_BUILD)/reports/hold_ports.txt

# distance from each scan pin to the flop at that end of its chain
scan-ends: $(call STAGE_DB,final)
	$(call run_stage,scan_ends)

# the flow's extraction against the sign-off's, endpoint by endpoint, from a sign-off run's parasitics
SIGNOFF_OUT ?= $(BUILD)/signoff/full
SIGNOFF_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
extraction-compare: export SIGNOFF_PARASITICS := $(abspath $(SIGNOFF_PARASITICS))
extraction-compare: $(call STAGE_DB,final)
	$(call run_stage,extraction_compare)

# hold into the SRAM inputs at FF: the flow's figure beside the same run's sign-off timing tables
sram-hold: extraction-compare
	python3 scripts/sram_hold.py $(FLOW_BUILD)/reports/sram_hold.tsv $(SIGNOFF_OUT)/timing

# the same check on a copy with a late port register in each clock and a late first core reset stage, which it must fail
port-registers-fault: $(call STAGE_DB,final)
	@mkdir -p $(FLOW_BUILD)/port_fault
	set -o pipefail; FLOW_BUILD=$(CURDIR)/$(FLOW_BUILD) FAULT_BUILD=$(CURDIR)/$(FLOW_BUILD)/port_fault \
	  $(call layout,flow/port_registers_fault.tcl) 2>&1 | tee $(FLOW_BUILD)/logs/port_registers_fault.log > /dev/null
	@if FLOW_BUILD=$(CURDIR)/$(FLOW_BUILD)/port_fault CHECK_STAGE=final $(call layout,flow/port_registers.tcl) \
	     > $(FLOW_BUILD)/logs/port_registers_on_fault.log 2>&1; then \
	  echo "port-registers: passed its bad input"; exit 1; \
	fi
	@grep -h "beyond\|too early" $(FLOW_BUILD)/port_fault/reports/final_port_registers.txt
	@echo "port-registers: failed on its bad input, as it must"

image-routed: $(call STAGE_DB,final)
	QT_QPA_PLATFORM=offscreen IMAGE_ROUTED=1 IMAGE_DEF=$(FLOW_BUILD)/final/palmas_toe.def IMAGE_PNG=$(FLOW_BUILD)/final/palmas_toe.png \
	  openroad -exit flow/image.tcl > $(FLOW_BUILD)/logs/image_routed.log 2>&1

# the routed block by unit, with the macros and pin sides named; the script needs KLayout's Python module
.PHONY: image-units
image-units: $(call STAGE_DB,final)
	$(or $(PYTHON_EXE),python3) scripts/layout_picture.py $(FLOW_BUILD)/final/palmas_toe.def \
	  $(FLOW_BUILD)/final/palmas_toe_units.png --part u_flow_lookup.u_hash --lef $(CELL_LEFS)

# the same picture with the spare grid and cluster marked
.PHONY: image-spares
image-spares: $(call STAGE_DB,final)
	$(or $(PYTHON_EXE),python3) scripts/layout_picture.py $(FLOW_BUILD)/final/palmas_toe.def \
	  $(FLOW_BUILD)/final/palmas_toe_spares.png --part u_flow_lookup.u_hash --spares --lef $(CELL_LEFS)

# CI: the flow through global placement and scan, held to its checks
ci-flow: export CHECK_STAGE := scan
ci-flow: $(call STAGE_DB,scan)
	$(call run_stage,check_flow)

ci-equivalence: $(call STAGE_DB,scan)
	$(call equivalence,$(FLOW_BUILD)/scan/palmas_toe.v,$(FLOW_BUILD)/synth/stages,$(FLOW_BUILD)/equivalence,$(RTL_FILES))

ci-early: $(call STAGE_DB,scan)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/scan/palmas_toe.def

ci-floorplan: $(call STAGE_DB,scan)
	python3 scripts/check_floorplan.py $(FLOW_BUILD)/scan/palmas_toe.def
	python3 tests/floorplan_faults.py $(FLOW_BUILD)/scan/palmas_toe.def $(FLOW_BUILD)/check_faults
