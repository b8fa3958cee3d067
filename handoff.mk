# Hand-off views for chip integration and test

HANDOFF         ?= $(patsubst %/,%,$(dir $(BUILD)))/handoff
HANDOFF_DB      ?= $(BUILD)/6_final.odb
HANDOFF_COPY    := handoff/views
HANDOFF_CORNERS := SS TT FF
HANDOFF_LOGS    := $(HANDOFF)/logs
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)

.PHONY: handoff handoff-views handoff-faults

# Small views, committed under handoff/views and compared there by the sign-off run
HANDOFF_TEXT := $(HANDOFF)/rop_slice.lef $(HANDOFF)/rop_slice_pins.txt $(HANDOFF)/rop_slice_test_map.txt \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rop_slice_$(corner).lib)

# Large views, which stay in the build
HANDOFF_SDCS  := $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sdc/rop_slice_$(mode)_$(corner).sdc))
HANDOFF_LARGE := $(HANDOFF)/rop_slice.gds $(HANDOFF)/rop_slice.v $(HANDOFF)/rop_slice_physical.v \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/rop_slice_$(corner).spef) $(HANDOFF_SDCS)

HANDOFF_READBACK := $(HANDOFF_LOGS)/readback_abstract.log $(HANDOFF_LOGS)/readback_netlist.log \
                    $(HANDOFF_LOGS)/readback_physical.log $(HANDOFF_LOGS)/readback_gds.log

handoff-views: $(HANDOFF_TEXT)

handoff: $(HANDOFF_TEXT) $(HANDOFF_LARGE) $(HANDOFF_READBACK)
	@echo "handoff: views of $(HANDOFF_DB) in $(HANDOFF)"
	@cd $(HANDOFF) && ls -lL $(notdir $(HANDOFF_TEXT)) $(HANDOFF_LARGE:$(HANDOFF)/%=%) | awk '{printf "handoff: %12d  %s\n", $$5, $$9}'
	@for view in $(notdir $(HANDOFF_TEXT)); do \
	  cmp -s $(HANDOFF)/$$view $(HANDOFF_COPY)/$$view || echo "handoff: $$view differs from $(HANDOFF_COPY)/$$view, commit it once it is right"; \
	done

# Abstract and pin order
$(HANDOFF)/rop_slice.lef: $(HANDOFF_DB) handoff/abstract.tcl
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_DB=$< HANDOFF_LEF=$@ $(OPENROAD) handoff/abstract.tcl 2>&1 | tee $(HANDOFF_LOGS)/abstract.log

$(HANDOFF)/rop_slice_pins.txt: $(HANDOFF_DB) handoff/pins.tcl
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_DB=$< HANDOFF_PINS=$@ $(OPENROAD) handoff/pins.tcl 2>&1 | tee $(HANDOFF_LOGS)/pins.log

# Timing models, one corner a session, on the parasitics that sign-off extracts
$(HANDOFF)/extract/rop_slice.spef: $(HANDOFF_DB) handoff/extract.tcl
	@mkdir -p $(dir $@) $(HANDOFF_LOGS)
	HANDOFF_DB=$< HANDOFF_SPEF=$@ $(OPENROAD) handoff/extract.tcl 2>&1 | tee $(HANDOFF_LOGS)/extract.log

$(HANDOFF)/rop_slice_%.lib: $(HANDOFF)/extract/rop_slice.spef $(HANDOFF_DB) handoff/timing_model.tcl $(SDC_FUNC) $(SDC_FLOW)
	HANDOFF_CORNER=$* HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$< HANDOFF_LIB=$@ $(OPENROAD) handoff/timing_model.tcl \
	  2>&1 | tee $(HANDOFF_LOGS)/model_$*.log

# BIST and scan map
$(HANDOFF)/scan_map.json: $(BUILD)/6_final.v scripts/check_chains.py
	@mkdir -p $(HANDOFF_LOGS)
	python3 scripts/check_chains.py $< --lef $(SCAN_LEFS) --map $@ --log $(HANDOFF_LOGS)/check_chains.log > /dev/null

$(HANDOFF)/rop_slice_test_map.txt: $(HANDOFF)/scan_map.json $(BUILD)/6_final.def handoff/test_map.py rtl/bist.sv rtl/ring_core_port.sv doc/plan.rst
	python3 handoff/test_map.py --scan-map $< --def $(BUILD)/6_final.def --lef $(MACRO_LEFS) --out $@

# GDS and netlists
$(HANDOFF)/rop_slice.gds: $(BUILD)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/rop_slice.v: $(BUILD)/6_final.v
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/rop_slice_physical.v: $(HANDOFF_DB) handoff/netlist.tcl
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_DB=$< HANDOFF_PHYSICAL=$@ $(OPENROAD) handoff/netlist.tcl 2>&1 | tee $(HANDOFF_LOGS)/netlist.log

# Parasitics of the sign-off run. They must equal the models' own extraction, date aside.
$(HANDOFF)/spef/rop_slice_%.spef: $(HANDOFF_SIGNOFF)/parasitics/%.spef $(HANDOFF)/extract/rop_slice.spef
	@mkdir -p $(dir $@)
	@cmp -s <(grep -v '^\*DATE' $<) <(grep -v '^\*DATE' $(HANDOFF)/extract/rop_slice.spef) || \
	  { echo "handoff: $< differs from the extraction that the timing models read" >&2; exit 1; }
	cp $< $@

# Constraints of each mode and corner, as the sign-off run read them. The sign-off run writes them
# in ns, and the kit's Liberty is in ps, so each copy says so at its head.
define handoff_sdc
$(HANDOFF)/sdc/rop_slice_$(1)_$(2).sdc: $(HANDOFF_SIGNOFF)/timing/$(1)/$(2)/effective.sdc
	@mkdir -p $$(dir $$@)
	{ echo "# rop_slice constraints of the $(1) mode at $(2), as the sign-off run read them ($$<)."; \
	  echo "# Times are in ns and capacitances in fF: in OpenSTA or OpenROAD, run"; \
	  echo "# set_cmd_units -time ns -capacitance fF before read_sdc."; \
	  cat $$<; } > $$@
endef
$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

$(HANDOFF_SIGNOFF)/%:
	@echo "handoff: $@ is missing; the sign-off run of make signoff writes it" >&2
	@exit 1

# Read each view back with the tool that the chip's team uses
$(HANDOFF_LOGS)/readback_abstract.log: $(HANDOFF_TEXT) handoff/readback_abstract.tcl
	HANDOFF_VIEWS=$(HANDOFF) $(OPENROAD) handoff/readback_abstract.tcl 2>&1 | tee $@.run | grep "^readback"
	mv $@.run $@

$(HANDOFF_LOGS)/readback_netlist.log: $(HANDOFF)/rop_slice.v $(HANDOFF)/rop_slice_pins.txt $(HANDOFF_SDCS) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/rop_slice_$(corner).spef) handoff/readback_netlist.tcl
	HANDOFF_VIEWS=$(HANDOFF) HANDOFF_NETLIST=rop_slice.v HANDOFF_TIMING=1 $(OPENROAD) handoff/readback_netlist.tcl \
	  2>&1 | tee $@.run | grep "^readback"
	mv $@.run $@

$(HANDOFF_LOGS)/readback_physical.log: $(HANDOFF)/rop_slice_physical.v $(HANDOFF)/rop_slice_pins.txt handoff/readback_netlist.tcl
	HANDOFF_VIEWS=$(HANDOFF) HANDOFF_NETLIST=rop_slice_physical.v HANDOFF_TIMING=0 $(OPENROAD) handoff/readback_netlist.tcl \
	  2>&1 | tee $@.run | grep "^readback"
	mv $@.run $@

$(HANDOFF_LOGS)/readback_gds.log: $(HANDOFF)/rop_slice.gds $(HANDOFF)/rop_slice.lef handoff/readback_gds.py
	$(PYTHON_EXE) handoff/readback_gds.py $(HANDOFF)/rop_slice.gds $(HANDOFF)/rop_slice.lef 2>&1 | tee $@.run
	mv $@.run $@

# The read-back must fail on a truncated abstract, timing model and GDS
HANDOFF_FAULTS := $(HANDOFF)/faults
handoff-faults: $(HANDOFF_TEXT) $(HANDOFF)/rop_slice.gds
	rm -rf $(HANDOFF_FAULTS)
	mkdir -p $(HANDOFF_FAULTS)
	cp $(HANDOFF)/rop_slice_pins.txt $(HANDOFF)/rop_slice_TT.lib $(HANDOFF)/rop_slice_FF.lib $(HANDOFF_FAULTS)
	head -c 60000 $(HANDOFF)/rop_slice.lef > $(HANDOFF_FAULTS)/rop_slice.lef
	head -c 300000 $(HANDOFF)/rop_slice_SS.lib > $(HANDOFF_FAULTS)/rop_slice_SS.lib
	head -c 50000000 $(HANDOFF)/rop_slice.gds > $(HANDOFF_FAULTS)/rop_slice.gds
	! HANDOFF_VIEWS=$(HANDOFF_FAULTS) $(OPENROAD) handoff/readback_abstract.tcl > $(HANDOFF_FAULTS)/readback_abstract.log 2>&1
	grep "^readback" $(HANDOFF_FAULTS)/readback_abstract.log
	grep -q "FAIL rop_slice.lef: read_lef stopped" $(HANDOFF_FAULTS)/readback_abstract.log
	grep -q "FAIL rop_slice_SS.lib: read_liberty stopped" $(HANDOFF_FAULTS)/readback_abstract.log
	! $(PYTHON_EXE) handoff/readback_gds.py $(HANDOFF_FAULTS)/rop_slice.gds $(HANDOFF)/rop_slice.lef > $(HANDOFF_FAULTS)/readback_gds.log 2>&1
	cat $(HANDOFF_FAULTS)/readback_gds.log
	grep -q "FAIL $(HANDOFF_FAULTS)/rop_slice.gds" $(HANDOFF_FAULTS)/readback_gds.log
	@echo "handoff-faults: every corrupted view was caught"
