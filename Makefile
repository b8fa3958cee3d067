# Color blend slice implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include flow/lib.mk
include verify.mk

# Build settings
LANES   ?= 2
THREADS ?= 4
BUILD   ?= build/flow

# Design sources, from design.json once it exists
ifneq ($(wildcard design.json),)
json = $(shell python3 -c 'import json, sys; v = json.load(open("design.json")).get("$(1)") or ""; print(" ".join(v) if isinstance(v, list) else v)')
SYNTH_TOP      ?= $(call json,top)
SYNTH_FILES    ?= $(call json,files)
SYNTH_INCLUDES ?= $(call json,inc)
else
SYNTH_TOP      ?= rop_slice
SYNTH_FILES    ?= $(wildcard rtl/*.sv)
SYNTH_INCLUDES ?=
endif

# Synthesis settings
CLOCK_PERIOD_PS ?= 1000
SYNTH_VT        ?= R L
SYNTH_LIBS      := $(foreach vt,$(SYNTH_VT),$(call cell_libs,SS,$(vt)))
FLOP_LIB        := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
DONT_USE        ?= *x1p*_ASAP7* *xp*_ASAP7* *DFF* *SDF* *ICG* *DHL* *DLL* TIE*

# Floorplan settings
UTILIZATION  ?= 0.54
ASPECT       ?= 1.6
CORE_WIDTH   ?=
CORE_HEIGHT  ?=
BANK_CHANNEL ?= 14.0
MACRO_HALO   ?= 1.0
UTILIZATION_MAX ?= 0.70

# Placement and repair settings
PLACE_DENSITY   ?= 0.62
PLACE_REPAIR_TIMING ?= 1
PLACE_ROUTABILITY ?= 0
REPAIR_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRH* SDFL* ICG* DHL* DLL* *_ASAP7_75t_SL

SDC_FUNC  := constraints/func.sdc
SDC_MBIST := constraints/mbist.sdc
SDC_SHIFT := constraints/shift.sdc
SDC_FLOW  := constraints/slice.sdc
SDC_ALL   := $(SDC_FUNC) $(SDC_MBIST) $(SDC_SHIFT) $(SDC_FLOW)
MODES     := func mbist shift

export BUILD LANES THREADS SYNTH_TOP SYNTH_FILES SYNTH_INCLUDES CLOCK_PERIOD_PS SYNTH_LIBS FLOP_LIB DONT_USE
export MACROS UTILIZATION UTILIZATION_MAX ASPECT CORE_WIDTH CORE_HEIGHT BANK_CHANNEL MACRO_HALO REPAIR_DONT_USE PLACE_DENSITY PLACE_REPAIR_TIMING PLACE_ROUTABILITY SDC_FUNC SDC_MBIST SDC_SHIFT SDC_FLOW

YOSYS    := yosys
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
LOGS     := $(BUILD)/logs

.PHONY: synth floorplan grid global place place-reports cts route finish eco ci ci-flow early check-floorplan check-floorplan-faults clean-flow

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
grid: $(BUILD)/2_2_grid.odb
global: $(BUILD)/3_1_global.odb
place: $(BUILD)/3_place.odb

# A stage is redone whenever one of its settings changes: each stage's settings file is rewritten
# only when its contents differ
settings = $(shell mkdir -p $(BUILD); echo "$(2)" | cmp -s - $(BUILD)/$(1).settings || echo "$(2)" > $(BUILD)/$(1).settings)$(BUILD)/$(1).settings
SYNTH_SETTINGS := $(call settings,synth,LANES=$(LANES) SYNTH_VT=$(SYNTH_VT) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS))
FLOORPLAN_SETTINGS := $(call settings,floorplan,UTILIZATION=$(UTILIZATION) ASPECT=$(ASPECT) CORE=$(CORE_WIDTH)x$(CORE_HEIGHT) BANK_CHANNEL=$(BANK_CHANNEL) MACRO_HALO=$(MACRO_HALO))
PLACE_SETTINGS := $(call settings,place,PLACE_DENSITY=$(PLACE_DENSITY) PLACE_ROUTABILITY=$(PLACE_ROUTABILITY) PLACE_REPAIR_TIMING=$(PLACE_REPAIR_TIMING) REPAIR_DONT_USE=$(REPAIR_DONT_USE))

# Synthesis
$(BUILD)/1_synth.v: $(SYNTH_FILES) $(SYNTH_SETTINGS) flow/synth.tcl flow/wrapper_map.v flow/dff_map.v flow/lib.mk
	@mkdir -p $(LOGS)
	@echo "synth: top $(SYNTH_TOP), LANES=$(LANES), $(words $(SYNTH_FILES)) files"
	$(YOSYS) -c flow/synth.tcl 2>&1 | tee $(LOGS)/1_synth.log > /dev/null
	@grep -E "^synth:" $(LOGS)/1_synth.log || true

# Floorplan: scan flops, outline, macros, pins, taps
$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v $(FLOORPLAN_SETTINGS) flow/floorplan.tcl flow/load.tcl
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log

# Power grid
$(BUILD)/2_2_grid.odb: $(BUILD)/2_1_floorplan.odb flow/grid.tcl flow/load.tcl
	$(OPENROAD) flow/grid.tcl 2>&1 | tee $(LOGS)/2_2_grid.log

# Global placement
$(BUILD)/3_1_global.odb: $(BUILD)/2_2_grid.odb $(PLACE_SETTINGS) flow/global.tcl flow/load.tcl $(SDC_FLOW)
	$(OPENROAD) flow/global.tcl 2>&1 | tee $(LOGS)/3_1_global.log

# Repair and detailed placement
$(BUILD)/3_place.odb: $(BUILD)/3_1_global.odb flow/place.tcl flow/load.tcl $(SDC_FLOW)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log

# Timing of each mode at a placed stage
$(BUILD)/reports/3_1_global_%.rpt: $(BUILD)/3_1_global.odb flow/report.tcl $(SDC_ALL)
	STAGE=3_1_global MODE=$* $(OPENROAD) flow/report.tcl 2>&1 | tee $(LOGS)/3_1_global_$*.log

$(BUILD)/reports/3_place_%.rpt: $(BUILD)/3_place.odb flow/report.tcl $(SDC_ALL)
	STAGE=3_place MODE=$* $(OPENROAD) flow/report.tcl 2>&1 | tee $(LOGS)/3_place_$*.log

place-reports: $(foreach mode,$(MODES),$(BUILD)/reports/3_place_$(mode).rpt)
	@grep -h "^timing:" $(LOGS)/3_place_*.log | grep WNS

# Later stages
cts route finish eco:
	@echo "$@: this stage of the flow is not written yet; the flow ends at placement ($(BUILD)/3_place.odb)" >&2
	@exit 1

# Floorplan rules on a placed design
CHECK_DB ?= $(BUILD)/3_place.odb
CHECK_LEGALIZE ?= 0
check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) CHECK_LEGALIZE=$(CHECK_LEGALIZE) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The floorplan rules must catch planted faults: a turned macro, a pin on the wrong edge, a cell in
# a keep-out and a channel without taps
check-floorplan-faults: $(BUILD)/3_1_global.odb
	CHECK_DB=$(BUILD)/3_1_global.odb FAULT_DB=$(BUILD)/faults.odb $(OPENROAD) tests/cases/check_floorplan_faults.tcl
	! CHECK_DB=$(BUILD)/faults.odb CHECK_LEGALIZE=0 $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan_faults.log
	grep -q "FAIL bank 0: orientations R0 and R0" $(LOGS)/check_floorplan_faults.log
	grep -q "FAIL pin quad_valid lies on the north edge" $(LOGS)/check_floorplan_faults.log
	grep -q "FAIL .* lies within the keep-out" $(LOGS)/check_floorplan_faults.log
	grep -q "FAIL .* channel rows have no tap" $(LOGS)/check_floorplan_faults.log
	@echo "check-floorplan-faults: every planted fault was caught"

# Constraints and taps of a placed design, by the sign-off command
EARLY_DB ?= $(BUILD)/3_place.odb
early: $(EARLY_DB)
	signoff run signoff/rop_slice.toml --early $(EARLY_DB) --out $(BUILD)/early

# Continuous integration: the flow through global placement, each mode's constraints on it,
# the floorplan rules and the sign-off command's early checks
ci-flow: $(BUILD)/3_1_global.odb $(foreach mode,$(MODES),$(BUILD)/reports/3_1_global_$(mode).rpt)
	@grep -h "^timing:" $(LOGS)/3_1_global_*.log | grep WNS

ci: ci-verify ci-flow
	$(MAKE) check-floorplan CHECK_DB=$(BUILD)/3_1_global.odb CHECK_LEGALIZE=1
	$(MAKE) early EARLY_DB=$(BUILD)/3_1_global.odb

clean-flow:
	rm -rf $(BUILD)

# Picture of the placed layout, cells coloured by unit
PICTURE ?= runs/img/placed.png
picture: $(BUILD)/3_place.odb flow/picture.tcl scripts/draw_layout.py
	STAGE=3_place $(OPENROAD) flow/picture.tcl 2>&1 | tail -1
	@mkdir -p $(dir $(PICTURE))
	python3 scripts/draw_layout.py $(BUILD)/3_place.cells $(PICTURE)
