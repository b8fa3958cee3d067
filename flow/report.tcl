# Timing of one mode at a placed stage
source flow/load.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
read_stage $stage
set_parasitics
read_constraints constraints/$mode.sdc

# OpenSTA passes no edge through a clock gate whose test enable is held at 1, and leaves the
# registers behind it unclocked. Where a mode holds scan_en at 1, the gates' own SE pins are set to
# 0 in this session alone, so that the clock passes as it does in silicon and those registers are timed.
if {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports scan_en]]] eq "1"} {
  set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == SE"]
}
check_constrained
estimate_parasitics -placement

# Summary, then the worst paths of each group
set report $build/reports/${stage}_$mode.rpt
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "timing: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $mode $setup_slack $setup_tns $hold_slack]
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
puts "timing: wrote $report"
