# Timing and slew repair on the routed design
source flow/load.tcl
read_stage 5_2_route
set_parasitics
set ::clock_tree_built 1
read_constraints $::env(SDC_FLOW)
read_constraints $::env(SDC_SHIFT_PORTS)
set block [ord::get_db_block]

# Time on the extracted routing. Extraction alone leaves the timer on estimates, so the parasitics
# pass through SPEF, one read for each corner.
proc extract_routing {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::build/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::build/$name.spef
  }
}
extract_routing 5_2_route
puts "eco: timing before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators > $build/reports/5_3_eco_before_drv.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $build/reports/5_3_eco_before_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $build/reports/5_3_eco_before_hold.rpt

# Note every cell's place and master, to find what the repair touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Repair slew and hold on the extracted parasitics, with the fill taken out to make room. Setup is
# left to the earlier stages: on extracted parasitics each repair move took several seconds, and
# the remaining misses are logic paths of about 20 stages that sizing alone does not close.
remove_fillers
repair_design -slew_margin 5 -cap_margin 5
repair_timing -hold -hold_margin 5
collars_to_rvt

# Legalize only the new and resized cells: every other cell is locked where it stands
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] location master status
  if {$status eq "PLACED" && $master eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Cells that the repair added, resized or moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] location master status
    if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} {
      continue
    }
  }
  lappend changed $inst
}

# Route the changes: every net globally once, so that the new nets have guides; the wiring taken
# off every net of a changed cell, so that the router connects it again; then detailed routing.
# The router can stop with DRT-1231 on a pin without an access point, on a net that the repair did
# not touch: the wiring of that cell's nets is then taken off too, and the routing run again, at
# most three times. With no cell changed the routing stands as it is.
if {[llength $changed]} {
  global_route -start_incremental
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $changed] cells new, resized or moved; [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $build/reports/5_3_eco_drc.rpt \
        -droute_end_iter $::env(ROUTE_END_ITER) \
        -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$message ne "DRT-1231" || $attempt >= 3 || ![llength $pins]} {
      error "eco: detailed routing failed on attempt $attempt: $message"
    }
    set cleared 0
    foreach {match pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: no cell for the pin $pin that the router names"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
    puts "eco: attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access; $cleared more nets to route again"
  }
  puts "eco: [detailed_route_num_drvs] violations after detailed routing"
} else {
  puts "eco: no cell new, resized or moved; the routing stands"
}
filler_placement [flow_fillers]
global_connect
check_placement -verbose

extract_routing 5_3_eco
puts "eco: timing after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators > $build/reports/5_3_eco_after_drv.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $build/reports/5_3_eco_after_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $build/reports/5_3_eco_after_hold.rpt

write_stage 5_3_eco
