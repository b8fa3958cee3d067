# Global routing of the repaired design, and a repair round on its own routes
source flow/load.tcl
read_stage 5_0_grt
set_parasitics
set ::clock_tree_built 1
read_constraints $::env(SDC_FLOW)
read_constraints $::env(SDC_SHIFT_PORTS)

source flow/grt_layers.tcl
global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion_repair.rpt -verbose

estimate_parasitics -global_routing
puts "global route: timing on the new routes, before their repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators > $build/reports/5_1_grt_drv_before.rpt

# Repair slew, capacitance and hold once more on these routes, with the changed nets routed again
# incrementally in this session. Routed anew, the third pass's repaired design missed hold by up
# to 20.3 ps. Setup is left to the previous stage's bounded round: with
# incremental routing, repair_timing -setup did not finish one pass over the endpoints in half an
# hour.
global_route -start_incremental

# Free the test pins for the slew repair. Under case analysis their nets count as constants, which
# repair_design passes over, so the scan enable's branches to the clock gates (up to 597 ps) and
# the inverted test mode net (749 ps) were never buffered, while the timer still reports
# their slew.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_hold -hold_margin 10
collars_to_rvt
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/congestion_incremental.rpt
global_connect

estimate_parasitics -global_routing
puts "global route: timing after repair"
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $build/reports/5_1_grt_setup.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage 5_1_grt
