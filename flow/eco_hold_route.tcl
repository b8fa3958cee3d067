# Detailed routing of the nets that the hold ECO changed
source flow/load.tcl
read_stage 5_3_eco_hold
set block [ord::get_db_block]

# Take the wiring off the nets of the routed pins that an earlier attempt found without an access
# point (DRT-1231), as it did at a scan enable pin far from every new cell, and route those nets
# globally. A second detailed_route in the session that stopped kept the first one's state and
# ended with 1,112 violations after 40 iterations, so each attempt is a session of its own.
set access_file $build/5_3_hold_access.txt
set nets {}
if {[file exists $access_file]} {
  set file [open $access_file]
  set nets [lsort -unique [split [string trim [read $file]] \n]]
  close $file
}
if {[llength $nets]} {
  source flow/grt_layers.tcl
  global_route -start_incremental
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $build/reports/congestion_hold_route.rpt
  puts "hold route: wiring taken off [join $nets {, }]"
}

# Route the open nets; the router keeps the wiring of every other net
if {[design_is_routed]} {
  puts "hold route: no open nets, the routing stands"
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set code [catch {
    detailed_route \
      -output_drc $build/reports/5_3_hold_route_drc.rpt \
      -drc_report_iter_step 1 \
      -droute_end_iter $::env(ROUTE_END_ITER) \
      -verbose 1
  } message]

  # Note the nets of the pins without an access point for the next attempt, and stop
  if {$code} {
    set file [open $build/logs/5_3_hold_route.log]
    set text [read $file]
    close $file
    set found {}
    foreach {match name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
      lappend found [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    }
    set file [open $access_file a]
    foreach net $found {
      puts $file [$net getName]
    }
    close $file
    error "hold route: $message, [llength $found] nets noted for the next attempt"
  }
  puts "hold route: [detailed_route_num_drvs] violations after detailed routing"
}

write_stage 5_3_hold_route
