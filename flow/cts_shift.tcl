# Hold repair of the shift mode
source flow/load.tcl
read_stage 4_1_cts
set_parasitics
set ::clock_tree_built 1
read_constraints $::env(SDC_SHIFT)

# Let the clock through the clock gates, whose test enables the mode holds at 1: OpenSTA passes no
# edge through such a gate and would leave the registers behind it untimed
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == SE"]
estimate_parasitics -placement
puts "shift: timing before repair"
report_worst_slack -max
report_worst_slack -min

# Repair hold on the chains and the scan ports at both corners
repair_hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "shift: timing after repair"
report_worst_slack -max
report_worst_slack -min

write_stage 4_cts
