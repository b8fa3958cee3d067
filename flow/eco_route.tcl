# Detailed routing of the ECO's changes
source flow/load.tcl
read_stage 5_3_eco
set block [ord::get_db_block]

# Take the wiring off every signal net and route the design again on its guides. With the old
# wiring in place, the router took up every region of the die and fought that wiring: on the third
# pass's database it reached 10% of its first iteration in 36 min at 30 GB, and 41.9 GB with the
# fill placed first.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco route: wiring taken off $cleared nets"

# Fill the rows before routing, as the route stage does
filler_placement [flow_fillers]
global_connect
check_placement -verbose

# Route signals on M2 to M7
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $build/reports/5_4_eco_route_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter $::env(ROUTE_END_ITER) \
  -verbose 1
puts "eco route: [detailed_route_num_drvs] violations after detailed routing"

write_stage 5_4_eco_route
