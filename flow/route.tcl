# Detailed routing
source flow/load.tcl
read_stage 5_1_grt

# Fill the rows before routing, so that the router sees the decap cells' shapes
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

# Route signals on M2 to M7, with pin access vias from M1
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -via_in_pin_bottom_layer M1 \
  -via_in_pin_top_layer M1 \
  -output_drc $build/reports/5_2_route_drc.rpt \
  -drc_report_iter_step 10 \
  -droute_end_iter 64 \
  -verbose 1

set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
write_stage 5_2_route
