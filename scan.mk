# Scan chain checks

NETLIST     ?= build/flow/6_final.v
SCAN_BUILD  ?= build/scan
SCAN_LEFS   ?= $(CELL_LEFS) $(MACRO_LEFS)
SCAN_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
SCAN_FAULTS := $(SCAN_BUILD)/faults

.PHONY: check-chains scan-sim scan-faults

# Chain trace, balance and rules, and the scan map for the shift simulation
check-chains: $(NETLIST)
	@mkdir -p $(SCAN_BUILD)
	python3 scripts/check_chains.py $(NETLIST) --lef $(SCAN_LEFS) --map $(SCAN_BUILD)/scan_map.json \
	  --log $(SCAN_BUILD)/check_chains.log

# Shift through every chain and compare each scan_out with its scan_in
scan-sim: check-chains
	python3 scripts/scan_sim/run_scan_sim.py $(NETLIST) --map $(SCAN_BUILD)/scan_map.json \
	  --build $(SCAN_BUILD)/sim --models $(SCAN_MODELS) --lef $(MACRO_LEFS) --log $(SCAN_BUILD)/scan_sim.log

# Each line of an expected file must appear in the log of the failed run
expect = while IFS= read -r line; do \
	  grep -qF -- "$$line" $(2) || { echo "scan-faults: not reported in $(2): $$line"; exit 1; }; \
	  echo "scan-faults: caught: $$line"; \
	done < $(1)

# The checks must catch faults planted in copies of the netlist. The simulation of the faulty
# copy is compared against the scan map of the fault-free netlist, as a tester would be.
scan-faults: $(NETLIST)
	@mkdir -p $(SCAN_FAULTS)
	python3 scripts/check_chains.py $(NETLIST) --lef $(SCAN_LEFS) --map $(SCAN_FAULTS)/reference_map.json \
	  --log $(SCAN_FAULTS)/reference.log > /dev/null
	python3 tests/cases/scan_faults.py $(NETLIST) --map $(SCAN_FAULTS)/reference_map.json --out $(SCAN_FAULTS)
	@for copy in chains rules parse; do \
	  echo "scan-faults: check_chains on faults_$$copy.v"; \
	  if python3 scripts/check_chains.py $(SCAN_FAULTS)/faults_$$copy.v --lef $(SCAN_LEFS) \
	      --log $(SCAN_FAULTS)/check_$$copy.log > /dev/null; then \
	    echo "scan-faults: check_chains passed faults_$$copy.v"; exit 1; \
	  fi; \
	  grep -E "^(FAIL|check_chains: FAIL)" $(SCAN_FAULTS)/check_$$copy.log; \
	  $(call expect,$(SCAN_FAULTS)/faults_$$copy.expected,$(SCAN_FAULTS)/check_$$copy.log); \
	done
	@echo "scan-faults: shift simulation of faults_chains.v"
	@if python3 scripts/scan_sim/run_scan_sim.py $(SCAN_FAULTS)/faults_chains.v \
	    --map $(SCAN_FAULTS)/reference_map.json --build $(SCAN_FAULTS)/sim --models $(SCAN_MODELS) \
	    --lef $(MACRO_LEFS) --log $(SCAN_FAULTS)/scan_sim.log; then \
	  echo "scan-faults: the shift simulation passed faults_chains.v"; exit 1; \
	fi
	@$(call expect,$(SCAN_FAULTS)/faults_sim.expected,$(SCAN_FAULTS)/scan_sim.log)
	@echo "scan-faults: every planted fault was caught"
