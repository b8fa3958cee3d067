# Repair of setup and hold after the clock tree
source flow/load.tcl
read_stage 4_0_tree
set_parasitics

# Time with the built tree from here on
set ::clock_tree_built 1
read_constraints $::env(SDC_FLOW)
estimate_parasitics -placement
puts "cts: timing after the tree"
report_worst_slack -max
report_worst_slack -min
report_clock_min_period

# Repair setup at the slow corner, then hold at both corners
repair_timing -setup -repair_tns 100 -setup_margin 5
repair_hold -hold_margin 10
collars_to_rvt
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "cts: timing after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage 4_1_cts
