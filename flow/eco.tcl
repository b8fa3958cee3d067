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

# Repair slew and hold on the extracted parasitics, with the fill taken out to make room, and with
# the test pins freed for the slew repair as in the global route stage. Setup is
# left to the earlier stages: on extracted parasitics each repair move took several seconds, and
# the remaining misses are logic paths of about 20 stages that sizing alone does not close.
# Start the incremental global route ahead of the edits, from the guides in the database, so that
# it sees the new cells' nets. Started after them, on release 1.2's routing, it left the 37 nets
# of the new buffers without a guide.
source flow/grt_layers.tcl
global_route -start_incremental
remove_fillers
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 5 -cap_margin 5
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_hold -hold_margin 5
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

# Route the changes globally. The detailed routing runs in a session of its own, without the
# timer and the three corners' parasitics: in one session with them, the second pass's ECO
# routing grew past 41 GB in its first iteration and was stopped by the out-of-memory killer.
if {[llength $changed]} {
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
} else {
  puts "eco: no cell new, resized or moved; the routing stands"
}
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

write_stage 5_3_eco
