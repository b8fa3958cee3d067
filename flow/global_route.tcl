# Global routing and repair on its parasitics
source flow/load.tcl
read_stage 4_cts
set_parasitics
set ::clock_tree_built 1
read_constraints $::env(SDC_FLOW)
read_constraints $::env(SDC_SHIFT_PORTS)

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

source flow/grt_layers.tcl
global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion.rpt -verbose

# Repair slew, capacitance and setup on the routed estimates, and legalize; the next stage routes
# again in a session of its own, since a second global_route in one session routes nothing and
# leaves the moved and new cells' nets without routes. The
# setup repair is bounded in moves: with incremental routing, repair_timing did not finish one
# pass over 1,169 endpoints in half an hour, and on the routed estimates of the second pass it
# gained about 1 ps a move on the worst paths (-192 to -104 ps in 80 moves).
estimate_parasitics -global_routing
puts "global route: timing before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
repair_design -slew_margin 10 -cap_margin 10
set moves [expr {[info exists ::env(GRT_SETUP_MOVES)] ? $::env(GRT_SETUP_MOVES) : 150}]
repair_timing -setup -setup_margin 5 -repair_tns 0 -max_iterations $moves

# Hold at every corner that sign-off times, the scan ports included, so that the routed design
# needs few or no ECO changes: on the second pass's routing, 503 endpoints still missed hold by up
# to 19.3 ps after the tree stage's repair at SS and FF on placement estimates, and an ECO's
# detailed routing of their 539 buffers needed over 40 GB.
repair_hold -hold_margin 10
collars_to_rvt
detailed_placement
check_placement -verbose
global_connect
write_stage 5_0_grt
