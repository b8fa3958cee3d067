# Global routing of the repaired design
source flow/load.tcl
read_stage 5_0_grt
set_parasitics
set ::clock_tree_built 1
read_constraints $::env(SDC_FLOW)
read_constraints $::env(SDC_SHIFT_PORTS)

source flow/grt_layers.tcl
global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion_repair.rpt -verbose

estimate_parasitics -global_routing
puts "global route: timing after repair"
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $build/reports/5_1_grt_setup.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage 5_1_grt
