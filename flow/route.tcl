# Detailed routing
source flow/load.tcl
read_stage 5_1_grt

# Fill the rows before routing, so that the router sees the decap cells' shapes
filler_placement [flow_fillers]
global_connect
check_placement -verbose

# Route signals on M2 to M7
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $build/reports/5_2_route_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter $::env(ROUTE_END_ITER) \
  -verbose 1

set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
write_stage 5_2_route
