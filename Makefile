# Color blend slice implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include flow/lib.mk
include verify.mk
include scan.mk
include checks.mk

# Build settings
LANES   ?= 2
THREADS ?= 4
BUILD   ?= build/flow

# Scripts that every flow stage sources
FLOW_LOAD := flow/load.tcl flow/wire_rc.tcl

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
DONT_USE        ?= *x1p*_ASAP7* *xp*_ASAP7* *DFF* *SDF* *ICG* *DHL* *DLL* TIE*

# Floorplan settings
UTILIZATION  ?= 0.54
ASPECT       ?= 1.6
CORE_WIDTH   ?= 224.640
CORE_HEIGHT  ?= 140.400
BANK_CHANNEL ?= 14.0
# Gap between the hold macros and the tag macro below them: at 14 um the H-tree's level-2 net was
# routed round the tag macro at global route, 27.9 ps late (runs/seventh_pass.rst, t11c)
TAG_GAP      ?= 24.0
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
SDC_SHIFT_PORTS := constraints/shift_ports.sdc
SDC_ALL   := $(SDC_FUNC) $(SDC_MBIST) $(SDC_SHIFT) $(SDC_FLOW)
MODES     := func mbist shift

export BUILD LANES THREADS SYNTH_TOP SYNTH_FILES SYNTH_INCLUDES CLOCK_PERIOD_PS SYNTH_LIBS DONT_USE
export MACROS UTILIZATION UTILIZATION_MAX ASPECT CORE_WIDTH CORE_HEIGHT BANK_CHANNEL TAG_GAP MACRO_HALO REPAIR_DONT_USE PLACE_DENSITY PLACE_REPAIR_TIMING PLACE_ROUTABILITY SDC_FUNC SDC_MBIST SDC_SHIFT SDC_FLOW SDC_SHIFT_PORTS

YOSYS    := yosys
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
LOGS     := $(BUILD)/logs

.PHONY: stamp restamp synth synth-units floorplan grid global scan place grt clock-report clock-report-faults signoff own-checks final-floorplan place-reports cts route finish eco ci ci-flow early check-floorplan check-floorplan-faults clean-flow

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
grid: $(BUILD)/2_2_grid.odb
global: $(BUILD)/3_1_global.odb
scan: $(BUILD)/3_2_scan.odb
place: $(BUILD)/3_place.odb

# A stage is redone whenever one of its settings changes: each stage's settings file is rewritten
# only when its contents differ
settings = $(shell mkdir -p $(BUILD); echo "$(2)" | cmp -s - $(BUILD)/$(1).settings || echo "$(2)" > $(BUILD)/$(1).settings)$(BUILD)/$(1).settings
SYNTH_SETTINGS := $(call settings,synth,LANES=$(LANES) SYNTH_VT=$(SYNTH_VT) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS))
FLOORPLAN_SETTINGS := $(call settings,floorplan,UTILIZATION=$(UTILIZATION) ASPECT=$(ASPECT) CORE=$(CORE_WIDTH)x$(CORE_HEIGHT) BANK_CHANNEL=$(BANK_CHANNEL) TAG_GAP=$(TAG_GAP) MACRO_HALO=$(MACRO_HALO))
# Detailed routing ends after 40 iterations. The seventh pass's release run reached one violation
# at iteration 32 (2 h 13 min) and kept it through iteration 52; iteration 53 then ran for over
# 50 minutes on that one violation (runs/release_1_0.rst). A violation left at the end fails the
# sign-off's routing check, where it stays visible, instead of keeping the run from ending.
ROUTE_END_ITER ?= 40
ROUTE_SETTINGS := $(call settings,route,ROUTE_END_ITER=$(ROUTE_END_ITER))
PLACE_SETTINGS := $(call settings,place,PLACE_DENSITY=$(PLACE_DENSITY) PLACE_ROUTABILITY=$(PLACE_ROUTABILITY) PLACE_REPAIR_TIMING=$(PLACE_REPAIR_TIMING) REPAIR_DONT_USE=$(REPAIR_DONT_USE))

# Synthesis
$(BUILD)/1_synth.v: $(SYNTH_FILES) $(SYNTH_SETTINGS) flow/synth.tcl flow/wrapper_map.v flow/dff_map.v flow/lib.mk
	@mkdir -p $(LOGS)
	@echo "synth: top $(SYNTH_TOP), LANES=$(LANES), $(words $(SYNTH_FILES)) files"
	$(YOSYS) -c flow/synth.tcl 2>&1 | tee $(LOGS)/1_synth.log > /dev/null
	@grep -E "^synth:" $(LOGS)/1_synth.log || true

# Synthesis with the unit hierarchy kept, for the cells and area of every unit
UNITS_BUILD := $(BUILD)/units

synth-units: $(UNITS_BUILD)/reports/synth_units.txt

$(UNITS_BUILD)/1_synth.v: $(SYNTH_FILES) $(SYNTH_SETTINGS) flow/synth.tcl flow/synth_units.tcl flow/wrapper_map.v flow/dff_map.v flow/lib.mk
	@mkdir -p $(UNITS_BUILD)/logs
	@echo "synth-units: top $(SYNTH_TOP), LANES=$(LANES), hierarchy kept"
	BUILD=$(UNITS_BUILD) $(YOSYS) -c flow/synth_units.tcl 2>&1 | tee $(UNITS_BUILD)/logs/1_synth_units.log > /dev/null

# The table sets every unit against the flat netlist of the same settings
$(UNITS_BUILD)/reports/synth_units.txt: $(UNITS_BUILD)/1_synth.v $(BUILD)/1_synth.v scripts/unit_table.py
	python3 scripts/unit_table.py $(UNITS_BUILD)/1_synth.v $(BUILD)/1_synth.v $(SYNTH_TOP) | tee $@

# Floorplan: scan flops, outline, macros, pins, taps
$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v $(FLOORPLAN_SETTINGS) flow/floorplan.tcl $(FLOW_LOAD)
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log

# Power grid
$(BUILD)/2_2_grid.odb: $(BUILD)/2_1_floorplan.odb flow/grid.tcl $(FLOW_LOAD)
	$(OPENROAD) flow/grid.tcl 2>&1 | tee $(LOGS)/2_2_grid.log

# Global placement
$(BUILD)/3_1_global.odb: $(BUILD)/2_2_grid.odb $(PLACE_SETTINGS) flow/global.tcl flow/collars.tcl flow/port_registers.tcl $(FLOW_LOAD) $(SDC_FLOW)
	$(OPENROAD) flow/global.tcl 2>&1 | tee $(LOGS)/3_1_global.log

# Scan chains, stitched in placement order
$(BUILD)/3_2_scan.odb: $(BUILD)/3_1_global.odb flow/scan.tcl flow/hilbert.tcl flow/clusters.tcl $(FLOW_LOAD)
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/3_2_scan.log

# Repair and detailed placement
$(BUILD)/3_place.odb: $(BUILD)/3_2_scan.odb flow/place.tcl flow/mirror.tcl flow/collars.tcl $(FLOW_LOAD) $(SDC_FLOW)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log

# Timing of each mode at a placed stage
$(BUILD)/reports/3_1_global_%.rpt: $(BUILD)/3_1_global.odb flow/report.tcl $(SDC_ALL)
	STAGE=3_1_global MODE=$* $(OPENROAD) flow/report.tcl 2>&1 | tee $(LOGS)/3_1_global_$*.log

$(BUILD)/reports/3_2_scan_%.rpt: $(BUILD)/3_2_scan.odb flow/report.tcl $(SDC_ALL)
	STAGE=3_2_scan MODE=$* $(OPENROAD) flow/report.tcl 2>&1 | tee $(LOGS)/3_2_scan_$*.log

$(BUILD)/reports/3_place_%.rpt: $(BUILD)/3_place.odb flow/report.tcl $(SDC_ALL)
	STAGE=3_place MODE=$* $(OPENROAD) flow/report.tcl 2>&1 | tee $(LOGS)/3_place_$*.log

place-reports: $(foreach mode,$(MODES),$(BUILD)/reports/3_place_$(mode).rpt)
	@grep -h "^timing:" $(LOGS)/3_place_*.log | grep WNS

# Clock tree, with setup and hold repaired at the slow and fast corners
HOLD_CORNERS := ss ff
# Repair on global-route and extracted parasitics holds every corner that sign-off times
ECO_CORNERS := ss tt ff
RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
export RCX_RULES
$(BUILD)/4_0_tree.odb: $(BUILD)/3_place.odb flow/cts.tcl flow/clusters.tcl flow/sram_clock.tcl flow/hilbert.tcl flow/restitch.tcl $(FLOW_LOAD) $(SDC_FLOW)
	CORNERS="$(HOLD_CORNERS)" $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_0_tree.log

$(BUILD)/4_1_cts.odb: $(BUILD)/4_0_tree.odb flow/cts_repair.tcl $(FLOW_LOAD) $(SDC_FLOW)
	CORNERS="$(HOLD_CORNERS)" $(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(LOGS)/4_1_cts.log

# Hold repair of the shift mode
$(BUILD)/4_cts.odb: $(BUILD)/4_1_cts.odb flow/cts_shift.tcl $(FLOW_LOAD) $(SDC_SHIFT)
	CORNERS="$(HOLD_CORNERS)" $(OPENROAD) flow/cts_shift.tcl 2>&1 | tee $(LOGS)/4_2_cts_shift.log

# Global routing and repair on its parasitics
GRT_SETUP_MOVES ?= 150
GRT_SETTINGS := $(call settings,grt,GRT_SETUP_MOVES=$(GRT_SETUP_MOVES))
$(BUILD)/5_0_grt.odb: $(BUILD)/4_cts.odb $(GRT_SETTINGS) flow/global_route.tcl flow/grt_layers.tcl $(FLOW_LOAD) $(SDC_FLOW) $(SDC_SHIFT_PORTS)
	CORNERS="$(ECO_CORNERS)" GRT_SETUP_MOVES=$(GRT_SETUP_MOVES) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_0_grt.log

# Global routing of the repaired design, in a session of its own
$(BUILD)/5_1_grt.odb: $(BUILD)/5_0_grt.odb flow/global_route_final.tcl flow/grt_layers.tcl $(FLOW_LOAD) $(SDC_FLOW) $(SDC_SHIFT_PORTS)
	CORNERS="$(ECO_CORNERS)" $(OPENROAD) flow/global_route_final.tcl 2>&1 | tee $(LOGS)/5_1_grt.log

# Fill and detailed routing
$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb $(ROUTE_SETTINGS) flow/route.tcl $(FLOW_LOAD)
	ROUTE_END_ITER=$(ROUTE_END_ITER) $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/5_2_route.log

# ECO on the routed database. ECO=0, the default, swaps threshold flavours on the extracted routing
# (flow/eco_vt.tcl): the kit draws the three flavours of a cell alike, so the routing stands. ECO=1
# runs the repair stage that adds and resizes cells, and routes the design again on its guides. It
# repairs slew and hold only.
ECO ?= 0
ifeq ($(ECO),0)

# Hold delay cells for the shift mode at FF, and buffers for the nets over the slew limit at SS, on
# the routed design ahead of the flavour swaps. The repair stages before routing time the shift
# mode on estimates alone. The extraction runs in a session of its own, and only the nets that the
# new cells change, and the nets of the cells beside them, are routed again. After the swaps, the
# router found no access point at a scan enable pin far from every new cell (DRT-1231), so the
# stage comes first.
$(BUILD)/5_3_hold.spef: $(BUILD)/5_2_route.odb flow/eco_hold_spef.tcl $(FLOW_LOAD)
	$(OPENROAD) flow/eco_hold_spef.tcl 2>&1 | tee $(LOGS)/5_3_hold_spef.log
$(BUILD)/5_3_slew.txt: $(BUILD)/5_2_route.odb $(BUILD)/5_3_hold.spef flow/eco_slew.tcl $(FLOW_LOAD) $(SDC_FUNC)
	$(OPENROAD) flow/eco_slew.tcl 2>&1 | tee $(LOGS)/5_3_slew.log
$(BUILD)/5_3_eco_hold.odb: $(BUILD)/5_2_route.odb $(BUILD)/5_3_hold.spef $(BUILD)/5_3_slew.txt flow/eco_hold.tcl flow/grt_layers.tcl $(FLOW_LOAD) $(SDC_SHIFT)
	CORNERS=ff HOLD_SDC=$(SDC_SHIFT) $(OPENROAD) flow/eco_hold.tcl 2>&1 | tee $(LOGS)/5_3_eco_hold.log
# Each attempt routes in a session of its own, after taking the wiring off the nets of the pins that
# the attempts before it found without an access point.
$(BUILD)/5_3_hold_route.odb: $(BUILD)/5_3_eco_hold.odb $(ROUTE_SETTINGS) flow/eco_hold_route.tcl $(FLOW_LOAD)
	rm -f $@ $(BUILD)/5_3_hold_access.txt
	for attempt in 1 2 3; do \
	  ROUTE_END_ITER=$(ROUTE_END_ITER) $(OPENROAD) flow/eco_hold_route.tcl 2>&1 | tee $(LOGS)/5_3_hold_route.log; \
	  cp $(LOGS)/5_3_hold_route.log $(LOGS)/5_3_hold_route_$$attempt.log; \
	  test -f $@ && break; \
	done; \
	test -f $@

$(BUILD)/5_3_vt_swaps.txt: $(BUILD)/5_3_hold_route.odb flow/eco_vt.tcl flow/port_registers.tcl $(FLOW_LOAD) $(SDC_FUNC) $(SDC_FLOW)
	CORNERS="ss tt ff" $(OPENROAD) flow/eco_vt.tcl 2>&1 | tee $(LOGS)/5_3_vt.log
$(BUILD)/5_4_eco_route.odb: $(BUILD)/5_3_hold_route.odb $(BUILD)/5_3_vt_swaps.txt flow/eco_vt_apply.tcl $(FLOW_LOAD)
	$(OPENROAD) flow/eco_vt_apply.tcl 2>&1 | tee $(LOGS)/5_4_eco_route.log
else
$(BUILD)/5_3_eco.odb: $(BUILD)/5_2_route.odb $(ROUTE_SETTINGS) flow/eco.tcl flow/grt_layers.tcl $(FLOW_LOAD) $(SDC_FLOW) $(SDC_SHIFT_PORTS)
	CORNERS="$(ECO_CORNERS)" $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/5_3_eco.log

# Detailed routing after the ECO, in a session without the timer
$(BUILD)/5_4_eco_route.odb: $(BUILD)/5_3_eco.odb $(ROUTE_SETTINGS) flow/eco_route.tcl $(FLOW_LOAD)
	ROUTE_END_ITER=$(ROUTE_END_ITER) $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(LOGS)/5_4_eco_route.log
endif

# Final database, DEF and netlist
$(BUILD)/6_final.odb: $(BUILD)/5_4_eco_route.odb flow/finish.tcl $(FLOW_LOAD)
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_final.log

# GDS, from the DEF and the kit's cell layouts. The register files have no layout in the kit, so
# their cells stay empty.
FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
CELL_GDS := $(foreach vt,$(VT_ALL),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(BUILD)
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(SYNTH_TOP) -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_gds.log
	@grep -q "ERROR" $(LOGS)/6_gds.log && { echo "gds: errors in the merge" >&2; rm -f $@; exit 1; } || true

# Insertion delay and skew over every sink of the core clock, one corner a session
CLOCK_DB ?= $(BUILD)/6_final.odb
CLOCK_CORNERS ?= ss tt ff
clock-report: $(CLOCK_DB)
	@mkdir -p $(BUILD)/reports
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$$corner $(OPENROAD) scripts/clock_report.tcl > $(BUILD)/reports/clocks_$$corner.rpt 2>&1 || status=1; \
	  grep "^clocks:" $(BUILD)/reports/clocks_$$corner.rpt | grep -v "/.*clk .*advance" ; \
	done; exit $$status

# The clock report must fail on a placement without a tree
clock-report-faults: $(BUILD)/3_place.odb
	! CLOCK_DB=$(BUILD)/3_place.odb CLOCK_CORNER=ss $(OPENROAD) scripts/clock_report.tcl > $(BUILD)/reports/clocks_faults.rpt 2>&1
	grep -q "clocks: FAIL insertion delay" $(BUILD)/reports/clocks_faults.rpt
	@echo "clock-report-faults: a placement without a tree fails the insertion limit"

cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
finish: $(BUILD)/6_final.odb $(BUILD)/6_final.gds

eco: $(BUILD)/5_4_eco_route.odb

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

# Continuous integration: the flow through global placement and scan stitching, each mode's
# constraints on it, the floorplan and chain rules and the sign-off command's early checks
ci-flow: $(BUILD)/3_2_scan.odb $(foreach mode,$(MODES),$(BUILD)/reports/3_2_scan_$(mode).rpt)
	@grep -h "^timing:" $(LOGS)/3_2_scan_*.log | grep WNS

ci: ci-verify ci-flow
	$(MAKE) check-floorplan CHECK_DB=$(BUILD)/3_2_scan.odb CHECK_LEGALIZE=1
	$(MAKE) check-chains NETLIST=$(BUILD)/3_2_scan.v
	$(MAKE) early EARLY_DB=$(BUILD)/3_2_scan.odb
	$(MAKE) check-macro-derate check-macro-derate-faults DERATE_DB=$(BUILD)/3_2_scan.odb

# Sign-off: the flow to GDS, the sign-off command with its figures recorded, and the project's
# own checks. Every check runs even after a failure, and the target fails if any did.
# The sub-make is named through another variable: make -n runs every recipe line that names $(MAKE)
# itself, and a dry run of this target once ran and recorded the sign-off command on a stale build.
SIGNOFF_OUT ?= build/signoff/rop_slice
submake = $(MAKE)
signoff: $(BUILD)/6_final.gds handoff-views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record --out $(SIGNOFF_OUT) 2>&1 | tee $(LOGS)/signoff.log || status=1; \
	$(submake) handoff || status=1; \
	$(submake) -k own-checks || status=1; \
	exit $$status

# The final floorplan check is a prerequisite of its own, so that 'make -k own-checks' runs it when
# another check fails; as the recipe of own-checks it was skipped on the release run of e9bfc39
own-checks: clock-report check-chains scan-sim checks final-floorplan
final-floorplan: $(BUILD)/6_final.odb
	$(MAKE) check-floorplan CHECK_DB=$(BUILD)/6_final.odb

# Stages judged by their inputs' content: 'make stamp' after a build notes every committed file's
# hash and time; 'make restamp' on a new checkout gives unchanged files their old times back
stamp:
	python3 scripts/restamp.py stamp $(BUILD)
restamp:
	python3 scripts/restamp.py restore $(BUILD)

clean-flow:
	rm -rf $(BUILD)

# Picture of the placed or routed layout, cells coloured by unit
PICTURE_STAGE ?= 6_final
PICTURE ?= runs/img/routed.png
picture: $(BUILD)/$(PICTURE_STAGE).odb flow/picture.tcl scripts/draw_layout.py
	STAGE=$(PICTURE_STAGE) $(OPENROAD) flow/picture.tcl 2>&1 | tail -1
	@mkdir -p $(dir $(PICTURE))
	python3 scripts/draw_layout.py $(BUILD)/$(PICTURE_STAGE).cells $(PICTURE)

# Estimated against extracted setup slack on one routed database (SS, func): the 100 worst endpoints
# of the extraction, the estimate at the same endpoints, and the wire ratios net by net
CORRELATE_DB   ?= $(BUILD)/6_final.odb
CORRELATE_SPEF ?= $(SIGNOFF_OUT)/parasitics/SS.spef
CORRELATE_DIR  ?= $(BUILD)/correlate
CORRELATE_LABEL ?= $(CORRELATE_DB)
correlate:
	test -f $(CORRELATE_DB) && test -f $(CORRELATE_SPEF)
	@mkdir -p $(CORRELATE_DIR)/extracted $(CORRELATE_DIR)/estimate
	CORRELATE_DB=$(CORRELATE_DB) SPEF=$(CORRELATE_SPEF) CORRELATE_DIR=$(CORRELATE_DIR)/extracted PARASITICS=extracted \
	  $(OPENROAD) scripts/correlate.tcl > $(CORRELATE_DIR)/extracted.log 2>&1
	python3 -c 'import csv, sys; rows = list(csv.reader(open(sys.argv[1])))[1:]; rows.sort(key=lambda r: float(r[2])); \
	  print("endpoint,startpoint,slack_ps"); [print(",".join(r)) for r in rows[:100]]' \
	  $(CORRELATE_DIR)/extracted/extracted.csv > $(CORRELATE_DIR)/worst100.csv
	CORRELATE_DB=$(CORRELATE_DB) CORRELATE_DIR=$(CORRELATE_DIR)/estimate PARASITICS=estimate ENDPOINTS=$(CORRELATE_DIR)/worst100.csv \
	  $(OPENROAD) scripts/correlate.tcl > $(CORRELATE_DIR)/estimate.log 2>&1
	grep -h "^correlate:" $(CORRELATE_DIR)/extracted.log $(CORRELATE_DIR)/estimate.log
	python3 scripts/join_correlation.py $(CORRELATE_DIR)/worst100.csv $(CORRELATE_DIR)/estimate/estimate.csv \
	  $(CORRELATE_DIR)/correlation_100.csv "$(CORRELATE_LABEL)"
	python3 scripts/compare_spef.py $(CORRELATE_DIR)/estimate/estimate.spef $(CORRELATE_SPEF)

# Hold buffers of a database by the pins that they serve. Both targets read a database as it stands
# and never build it.
HOLD_DB ?= $(BUILD)/6_final.odb
hold-classes:
	test -f $(HOLD_DB)
	HOLD_DB=$(HOLD_DB) $(OPENROAD) scripts/hold_classes.tcl 2>&1 | grep "^hold:"

# Worst wire delay on every net of a clock buffer at SS: placement estimate, or a SPEF when given
CLOCK_NETS_DB   ?= $(BUILD)/6_final.odb
CLOCK_NETS_SPEF ?=
clock-nets:
	test -f $(CLOCK_NETS_DB)
	CLOCK_NETS_DB=$(CLOCK_NETS_DB) CLOCK_NETS_SPEF=$(CLOCK_NETS_SPEF) $(OPENROAD) scripts/clock_nets.tcl 2>&1 | grep "^clock-nets:"

# Clock arrival by tree level on the latest and earliest sinks: placement estimate, or a SPEF
LEVELS_DB   ?= $(BUILD)/6_final.odb
LEVELS_SPEF ?=
clock-levels:
	test -f $(LEVELS_DB)
	LEVELS_DB=$(LEVELS_DB) LEVELS_SPEF=$(LEVELS_SPEF) $(OPENROAD) scripts/clock_levels.tcl 2>&1 | grep "^levels:"

# Clock-pin slew by clock net at one corner (TT, as sign-off judges it): extracted from a routed
# database, estimated on a placed one, or from a SPEF when given
SLEW_DB     ?= $(BUILD)/6_final.odb
SLEW_CORNER ?= tt
SLEW_SPEF   ?=
SLEW_FLOOR  ?= 50
clock-slew:
	test -f $(SLEW_DB)
	SLEW_DB=$(SLEW_DB) SLEW_CORNER=$(SLEW_CORNER) SLEW_SPEF=$(SLEW_SPEF) SLEW_FLOOR=$(SLEW_FLOOR) \
	  $(OPENROAD) scripts/clock_slew.tcl 2>&1 | grep "^clock-slew:"

.PHONY: correlate hold-classes clock-nets clock-levels clock-slew

include handoff.mk
