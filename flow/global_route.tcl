# Global routing
source flow/load.tcl
read_stage 4_cts
set_parasitics
set ::clock_tree_built 1
read_constraints $::env(SDC_FLOW)

# Double the width and spacing of the tree's upper levels, whose long wires set most of the
# insertion delay and are the most exposed to coupling
create_ndr -name clock_trunk -width {M4:0.048 M5:0.048 M6:0.064 M7:0.064} -spacing {M4:0.048 M5:0.048 M6:0.064 M7:0.064}
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  set root 0
  if {$driver eq "NULL"} {
    set root 1
  } elseif {[regexp {^(clock_port_buffer|clock_trunk_|clkbuf_[0-2]_|clkbuf_regs_|delaybuf_)} [[$driver getInst] getName]]} {
    set root 1
  }
  if {$root && [llength [$net getITerms]] > 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "global route: $trunk_nets upper clock nets on the double-width rule"

# Keep a share of each layer's tracks free for the detailed router; the lower layers carry the
# cells' pins and the rails
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
foreach layer {M4 M5 M6 M7} {
  set_global_routing_layer_adjustment $layer 0.15
}
global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion.rpt -verbose

# Repair slew and capacitance on the routed estimates, and route the changes again. Setup and
# hold were repaired at the tree stage: repair_timing with incremental routing did not finish
# one pass over 1,169 endpoints in half an hour here.
estimate_parasitics -global_routing
puts "global route: timing before repair"
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

estimate_parasitics -global_routing
puts "global route: timing after repair"
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $build/reports/5_1_grt_setup.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage 5_1_grt
