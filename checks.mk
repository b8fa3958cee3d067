# Project checks beside the sign-off command

CHECK_BUILD ?= build/checks
NETLIST     ?= build/flow/6_final.v
DB          ?= build/flow/6_final.odb
FLOORPLAN_DB ?= build/flow/2_1_floorplan.odb
CHECK_OPENROAD ?= openroad -no_init -no_splash -exit -threads 1

# Limits from the requirements
UTILIZATION_TARGET    ?= 54
UTILIZATION_TOLERANCE ?= 1
ASPECT_TARGET         ?= 1.6
ASPECT_TOLERANCE      ?= 1
SLVT_LIMIT            ?= 32

# Reset simulation settings: the minimum low times of both resets, and the cycles checked after
RESET_NS      ?= 20
RING_RESET_NS ?= 20
RESET_CYCLES  ?= 400
CELL_MODELS   ?= /opt/orfs/flow/platforms/asap7/verilog/stdcell
MACRO_MODELS  := tb/macros/fakeregfile_128x64.sv tb/macros/fakeregfile_32x46.sv tb/macros/fakeram7_64x28.sv
RESET_SIM     := $(CHECK_BUILD)/reset_sim

.PHONY: checks check-collars check-collars-faults reset-sim reset-sim-faults check-utilization \
        check-utilization-faults check-slvt check-slvt-faults checks-faults check-macro-derate \
        check-macro-derate-faults

checks: check-collars check-utilization check-slvt reset-sim check-macro-derate
checks-faults: check-collars-faults check-utilization-faults check-slvt-faults reset-sim-faults \
               check-macro-derate-faults

# Cells between every SRAM pin and its functional flops
check-collars:
	@mkdir -p $(CHECK_BUILD)
	python3 scripts/check_collars.py $(NETLIST) --report $(CHECK_BUILD)/collars.rpt > $(CHECK_BUILD)/collars.log 2>&1; \
	  status=$$?; cat $(CHECK_BUILD)/collars.log; exit $$status

# An extra gate before an address pin and after a read data pin, an enable from a port, a buffer
# between a read enable flop and its collar, and a line the parser cannot read. The counts expected
# hold only where NETLIST is clean at the planted pins.
check-collars-faults:
	@mkdir -p $(CHECK_BUILD)
	python3 tests/cases/collar_plant.py $(NETLIST) $(CHECK_BUILD)/collar_faults.v
	python3 scripts/check_collars.py $(CHECK_BUILD)/collar_faults.v > $(CHECK_BUILD)/collar_faults.log 2>&1; \
	  status=$$?; grep -v -e " PASS$$" -e "^check-collars: FAIL [^ ]*u_macro " $(CHECK_BUILD)/collar_faults.log; \
	  test $$status -ne 0
	grep "FAIL g_bank\[3\].u_bank.u_low.u_macro raddr_in\[2\]: 2 cells, at most 1 allowed" $(CHECK_BUILD)/collar_faults.log
	grep "FAIL u_tag.u_tag_ram.u_macro rd_out\[4\]: 1 cell, at most 0 allowed$$" $(CHECK_BUILD)/collar_faults.log
	grep "FAIL u_hold_buffer.g_macro\[1\].u_hold_ram.u_macro wen_in: no flop found (input port test_mode)" $(CHECK_BUILD)/collar_faults.log
	grep "FAIL g_bank\[2\].u_bank.u_high.u_macro ren_in: 2 cells, at most 1 allowed$$" $(CHECK_BUILD)/collar_faults.log
	sed '$$i\ specify_block_here ;' $(NETLIST) > $(CHECK_BUILD)/collar_unparsed.v
	python3 scripts/check_collars.py $(CHECK_BUILD)/collar_unparsed.v > $(CHECK_BUILD)/collar_unparsed.log 2>&1; \
	  status=$$?; tail -1 $(CHECK_BUILD)/collar_unparsed.log; test $$status -ne 0
	grep -q "FAIL .*collar_unparsed.v:[0-9]*: expected name, found ';'" $(CHECK_BUILD)/collar_unparsed.log
	@echo "check-collars-faults: every planted fault was caught"

# Outline, areas and utilization
check-utilization:
	@mkdir -p $(CHECK_BUILD)
	DB=$(DB) FLOORPLAN_DB=$(FLOORPLAN_DB) UTILIZATION_TARGET=$(UTILIZATION_TARGET) UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) \
	  ASPECT_TARGET=$(ASPECT_TARGET) ASPECT_TOLERANCE=$(ASPECT_TOLERANCE) \
	  $(CHECK_OPENROAD) scripts/check_utilization.tcl > $(CHECK_BUILD)/utilization.log 2>&1; \
	  status=$$?; cat $(CHECK_BUILD)/utilization.log; exit $$status

# A floorplan whose core lost its top tenth
check-utilization-faults:
	@mkdir -p $(CHECK_BUILD)
	SOURCE_DB=$(FLOORPLAN_DB) FAULT_DB=$(CHECK_BUILD)/utilization_fault.odb $(CHECK_OPENROAD) tests/cases/utilization_plant.tcl
	DB=$(DB) FLOORPLAN_DB=$(CHECK_BUILD)/utilization_fault.odb UTILIZATION_TARGET=$(UTILIZATION_TARGET) UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) \
	  ASPECT_TARGET=$(ASPECT_TARGET) ASPECT_TOLERANCE=$(ASPECT_TOLERANCE) \
	  $(CHECK_OPENROAD) scripts/check_utilization.tcl > $(CHECK_BUILD)/utilization_faults.log 2>&1; \
	  status=$$?; cat $(CHECK_BUILD)/utilization_faults.log; test $$status -ne 0
	grep -q "FAIL starting utilization .*, target $(UTILIZATION_TARGET).0% " $(CHECK_BUILD)/utilization_faults.log
	grep -q "FAIL floorplan core aspect" $(CHECK_BUILD)/utilization_faults.log
	@echo "check-utilization-faults: every planted fault was caught"

# Share of SLVT cells, from a database or a netlist
SLVT_INPUT ?= $(DB)
check-slvt:
	@mkdir -p $(CHECK_BUILD)
	SLVT_INPUT=$(SLVT_INPUT) SLVT_LIMIT=$(SLVT_LIMIT) TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
	  $(CHECK_OPENROAD) scripts/check_slvt.tcl > $(CHECK_BUILD)/slvt.log 2>&1; \
	  status=$$?; cat $(CHECK_BUILD)/slvt.log; exit $$status

# Two of every five cells swapped to SLVT
check-slvt-faults:
	@mkdir -p $(CHECK_BUILD)
	SOURCE_DB=$(DB) FAULT_DB=$(CHECK_BUILD)/slvt_fault.odb $(CHECK_OPENROAD) tests/cases/slvt_plant.tcl
	SLVT_INPUT=$(CHECK_BUILD)/slvt_fault.odb SLVT_LIMIT=$(SLVT_LIMIT) $(CHECK_OPENROAD) scripts/check_slvt.tcl \
	  > $(CHECK_BUILD)/slvt_faults.log 2>&1; status=$$?; cat $(CHECK_BUILD)/slvt_faults.log; test $$status -ne 0
	grep -q "FAIL SLVT share .* of standard cells, limit $(SLVT_LIMIT)%" $(CHECK_BUILD)/slvt_faults.log
	@echo "check-slvt-faults: every planted fault was caught"

# Four-state reset simulation of a gate-level netlist
$(RESET_SIM)/cells_rvt.v: scripts/reset_sim/make_models.py
	python3 scripts/reset_sim/make_models.py --kit $(CELL_MODELS) --out $(RESET_SIM)

reset_sim_run = \
	start=$$(date +%s); \
	iverilog -g2012 -gsupported-assertions -s reset_tb -o $(RESET_SIM)/$(1).vvp scripts/reset_sim/reset_tb.sv \
	  $(RESET_SIM)/cells_rvt.v $(RESET_SIM)/cells_flavours.v $(RESET_SIM)/cells_physical.v $(MACRO_MODELS) $(2) \
	  > $(RESET_SIM)/$(1)_compile.log 2>&1 || { cat $(RESET_SIM)/$(1)_compile.log; exit 1; }; \
	compiled=$$(date +%s); \
	vvp -n $(RESET_SIM)/$(1).vvp +reset_ns=$(RESET_NS) +ring_reset_ns=$(RING_RESET_NS) +cycles=$(RESET_CYCLES) \
	  > $(RESET_SIM)/$(1).log 2>&1; status=$$?; \
	cat $(RESET_SIM)/$(1).log; \
	echo "reset-sim: compile $$((compiled - start)) s, run $$(($$(date +%s) - compiled)) s"; \
	test $$status -eq 0

reset-sim: $(RESET_SIM)/cells_rvt.v
	$(call reset_sim_run,reset,$(NETLIST))
	grep -q "^reset-sim: PASS" $(RESET_SIM)/reset.log
	! grep -q "FAIL" $(RESET_SIM)/reset.log

# The core reset synchronizer cut from its input, and ring_out_valid driven from a flop without reset
reset-sim-faults: $(RESET_SIM)/cells_rvt.v
	python3 tests/cases/reset_plant.py $(NETLIST) $(RESET_SIM)/reset_faults.v
	$(call reset_sim_run,reset_faults,$(RESET_SIM)/reset_faults.v)
	grep -q "^reset-sim: FAIL quad_ready is x" $(RESET_SIM)/reset_faults.log
	grep -q "^reset-sim: FAIL ring_out_valid is x" $(RESET_SIM)/reset_faults.log
	! grep -q "^reset-sim: PASS" $(RESET_SIM)/reset_faults.log
	@echo "reset-sim-faults: every planted fault was caught"

# Setup and hold checks of the register files, derated like their delays in every mode
DERATE_DB     ?= $(DB)
DERATE_FACTOR ?= 1.10
check-macro-derate:
	@mkdir -p $(CHECK_BUILD)
	@status=0; for mode in $(MODES); do \
	  BUILD=$(CHECK_BUILD) THREADS=1 DERATE_DB=$(DERATE_DB) DERATE_MODE=$$mode DERATE_FACTOR=$(DERATE_FACTOR) \
	    $(CHECK_OPENROAD) scripts/check_macro_derate.tcl > $(CHECK_BUILD)/macro_derate_$$mode.log 2>&1 || status=1; \
	  grep "^check-macro-derate:" $(CHECK_BUILD)/macro_derate_$$mode.log || { echo "check-macro-derate: FAIL no result in $$mode"; status=1; }; \
	done; exit $$status

# The same check with the check derate taken off must fail at every pin
check-macro-derate-faults:
	@mkdir -p $(CHECK_BUILD)
	BUILD=$(CHECK_BUILD) THREADS=1 DERATE_DB=$(DERATE_DB) DERATE_MODE=func DERATE_FACTOR=$(DERATE_FACTOR) DERATE_PLANT=1 \
	  $(CHECK_OPENROAD) scripts/check_macro_derate.tcl > $(CHECK_BUILD)/macro_derate_faults.log 2>&1; \
	  status=$$?; grep "^check-macro-derate:" $(CHECK_BUILD)/macro_derate_faults.log; test $$status -ne 0
	test $$(grep -c "^check-macro-derate: FAIL func" $(CHECK_BUILD)/macro_derate_faults.log) -eq 6
	! grep -q "^check-macro-derate: PASS" $(CHECK_BUILD)/macro_derate_faults.log
	@echo "check-macro-derate-faults: the planted fault failed all six checks"
