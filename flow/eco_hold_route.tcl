# Detailed routing of the nets that the hold delay cells changed
source flow/load.tcl
read_stage 5_3_eco_hold

# Route only where the ECO left nets open. The router keeps the wiring of every other net.
if {[design_is_routed]} {
  puts "hold route: no open nets, the routing stands"
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
  detailed_route \
    -output_drc $build/reports/5_3_hold_route_drc.rpt \
    -drc_report_iter_step 1 \
    -droute_end_iter $::env(ROUTE_END_ITER) \
    -verbose 1
  puts "hold route: [detailed_route_num_drvs] violations after detailed routing"
}

write_stage 5_3_hold_route
