# Detailed routing of the ECO's changes
source flow/load.tcl
read_stage 5_3_eco
set block [ord::get_db_block]

# Find the nets that the repair left without wiring
set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr open_nets
  }
}
puts "eco route: $open_nets nets without wiring"


# Route them. The router can stop with DRT-1231 on a pin without an access point, on a net that the
# repair did not touch: the wiring of that cell's nets is then taken off too, and the routing run
# again, at most three times.
set_routing_layers -signal M2-M7 -clock M4-M7
for {set attempt 1} {$open_nets > 0} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $build/reports/5_4_eco_route_drc.rpt \
      -droute_end_iter $::env(ROUTE_END_ITER) \
      -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    puts "eco route: [detailed_route_num_drvs] violations after detailed routing"
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$message ne "DRT-1231" || $attempt >= 3 || ![llength $pins]} {
    error "eco route: detailed routing failed on attempt $attempt: $message"
  }
  set cleared 0
  foreach {match pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "eco route: no cell for the pin $pin that the router names"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  puts "eco route: attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access; $cleared more nets to route again"
}
if {$open_nets == 0} {
  puts "eco route: the routing stands"
}

# Fill the rows after the routing. Filled before it, on the third pass's ECO database (4 threads),
# the router reported 1,619,140 violations at 30% of its first iteration and had grown to 41 GB when
# it was stopped. The new fill is the likeliest cause, since the repair itself changed 159 cells.
filler_placement [flow_fillers]
global_connect
check_placement -verbose

write_stage 5_4_eco_route
