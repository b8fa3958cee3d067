# Detailed routing of the nets that the hold ECO changed
source flow/load.tcl
read_stage 5_3_eco_hold
set block [ord::get_db_block]

# Route the open nets. The router keeps the wiring of every other net, but it can stop on a routed
# pin that it finds without an access point (DRT-1231), as it did on a scan enable pin far from
# every new cell. Take the wiring off each such pin's net, route it globally, and route again.
set log $build/logs/5_3_hold_route.log
set attempt 1
while {![design_is_routed]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set code [catch {
    detailed_route \
      -output_drc $build/reports/5_3_hold_route_drc.rpt \
      -drc_report_iter_step 1 \
      -droute_end_iter $::env(ROUTE_END_ITER) \
      -verbose 1
  } message]
  if {!$code} {
    puts "hold route: [detailed_route_num_drvs] violations after detailed routing"
    break
  }

  # Read the pins from the log, and stop on any other error
  set file [open $log]
  set text [read $file]
  close $file
  set nets [dict create]
  foreach {match name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    if {[$net getWire] ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  if {$attempt >= 4 || ![dict size $nets]} {
    error "hold route: $message"
  }
  puts "hold route: attempt $attempt stopped, wiring taken off [join [dict keys $nets] {, }]"
  source flow/grt_layers.tcl
  global_route -start_incremental
  foreach net [dict values $nets] {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -congestion_report_file $build/reports/congestion_hold_route.rpt
  incr attempt
}

write_stage 5_3_hold_route
