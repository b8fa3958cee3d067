# Hold delay cells on the routed design, shift mode
source flow/load.tcl
read_stage 5_2_route
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the extracted parasitics for each corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/5_3_hold.spef
}

# Read the constraints after the parasitics, since the port budgets count from the clock arrivals
# on the extracted routing
set ::clock_tree_built 1
read_constraints $::env(HOLD_SDC)

# Let the clock through the clock gates. OpenSTA passes no edge through a gate whose test enable
# is held at 1, which would leave the flops behind it untimed, and the sign-off run times them.
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == SE"]

# Paths that end below a slack, one for each endpoint
proc failing_paths {kind limit} {
  return [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
}

# Worst slack and the count below zero, from the paths themselves, in ps
proc summary {when} {
  set worst inf
  set count 0
  foreach path [failing_paths min 0.0] {
    incr count
  }
  foreach path [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$path slack] * 1e12)}]
  }
  puts [format "eco_hold: %s: hold %.1f ps, %d endpoints below 0" $when $worst $count]
}

summary before
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $build/reports/5_3_hold_before.rpt

# Choose the endpoints below the margin. A delay cell goes on a scan input, or on a data input
# whose path starts at a port. A flop's data input from another flop is left, since a cell there
# would cost functional setup, which this session does not time. The functional mode times that
# path with the scan enable low, and the flavour stage holds it at FF. No cell goes on an SRAM
# input, a collar net or a clock net.
set hold_margin 5.0
set endpoints {}
set left {}
foreach path [failing_paths min $hold_margin] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set slack [format %.1f [expr {[$path slack] * 1e12}]]
  set iterm [sta::sta_to_db_pin $pin]
  set barred [expr {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]}]
  if {!$barred} {
    set net [$iterm getNet]
    set barred [expr {[$net getSigType] eq "CLOCK"}]
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        set barred 1
      }
    }
  }
  set from_port [[get_property $path startpoint] is_top_level_port]
  if {$barred || !([string match */SI $name] || $from_port)} {
    lappend left "$name $slack"
    continue
  }
  lappend endpoints $name
}
puts "eco_hold: [llength $endpoints] endpoints take a delay cell, [llength $left] are left"
foreach entry $left {
  puts "eco_hold: left $entry"
}

# Read the nets that miss the slew limit at SS, each with its driver and the loads that a buffer
# takes (flow/eco_slew.tcl)
set slew_nets {}
set file [open $build/5_3_slew.txt]
foreach line [split [read $file] \n] {
  if {[string trim $line] ne ""} {
    lappend slew_nets [split $line { }]
  }
}
close $file
puts "eco_hold: [llength $slew_nets] nets over the slew limit at SS take a buffer"

# Stop here when nothing needs a cell, so that the routing stands as it was
if {![llength $endpoints] && ![llength $slew_nets]} {
  write_stage 5_3_eco_hold
  return
}

# Start the incremental global route ahead of the edits, so that it sees the new nets
source flow/grt_layers.tcl
global_route -start_incremental

# Note every cell before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# Insert the smallest delay cell beside each endpoint
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use [get_lib_cells [lmap cell $delay_cells {string cat */ $cell}]]
set inserted {}
foreach name $endpoints {
  set pin [get_pins $name]
  set hold_start [get_property $pin slack_min]
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name hold_eco -net_name hold_eco_net
  set net [[sta::sta_to_db_pin $pin] getNet]
  lappend inserted [list [[[$net getFirstOutput] getInst] getName] [$net getName] $name 0 $hold_start]
}

# Insert a buffer beside the driver of each net over the slew limit, for its far loads
set buffers {}
foreach entry $slew_nets {
  set loads [lassign $entry driver_name]
  set driver [get_pins $driver_name]
  lassign [[sta::sta_to_db_inst [$driver instance]] getLocation] x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $loads] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name slew_eco -net_name slew_eco_net
  set net [[sta::sta_to_db_pin [lindex [get_pins $loads] 0]] getNet]
  lappend buffers [[[$net getFirstOutput] getInst] getName]
  puts "eco_hold: buffer [lindex $buffers end] takes [llength $loads] loads of $driver_name"
}

# Annotate the changed nets. A net edit drops the extracted network of the driver's net, so the
# SPEF is read again, and each driver keeps its extracted wire, in which only the delay cell's
# input pin has no node. The new nets get a wire load from their length, at the signal
# capacitance per micron of the placement estimates.
proc annotate_new_nets {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::build/5_3_hold.spef
  }
  set wire_capacitance 0.21995
  foreach entry $::inserted {
    lassign $entry cell_name net_name name
    lassign [[$::block findInst $cell_name] getLocation] cell_x cell_y
    lassign [[[sta::sta_to_db_pin [get_pins $name]] getInst] getLocation] load_x load_y
    set length [expr {double(abs($cell_x - $load_x) + abs($cell_y - $load_y)) / $::dbu}]
    set_load [expr {$length * $wire_capacitance}] [get_nets $net_name]
  }
}
annotate_new_nets

# Step each cell up while its endpoint is short of the margin
set sized {}
foreach entry $inserted {
  lassign $entry cell_name net_name name size hold_start
  set pin [get_pins $name]
  while {[get_property $pin slack_min] < $hold_margin && $size < [llength $delay_cells] - 1} {
    incr size
    replace_cell [get_cells $cell_name] [lindex [get_lib_cells */[lindex $delay_cells $size]] 0]
  }
  lappend sized [list $cell_name $net_name $name $size]
  puts [format "eco_hold: %s %s: hold %.1f to %.1f ps" $name [lindex $delay_cells $size] \
    $hold_start [get_property $pin slack_min]]
}
set inserted $sized

# Move each new cell onto the nearest gap in the fill that is wide enough for it, and take out
# that gap's fill alone, so that the rest stays as the route stage placed it. Windows of fill
# around the cells held gaps of a few sites only, and left no site for a buffer beside a port
# register (DPL-0036).
set new_cells [concat [lmap entry $inserted {lindex $entry 0}] $buffers]
set fill {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend fill [list [$box yMin] [$box xMin] [$box xMax] $inst]
  }
}
set runs {}
set run {}
foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $fill]] {
  lassign $entry y x_min x_max inst
  if {[llength $run] && [lindex $run 0] == $y && [lindex $run 2] == $x_min} {
    lset run 2 $x_max
    lset run 3 [concat [lindex $run 3] [list $inst]]
  } else {
    if {[llength $run]} {
      lappend runs $run
    }
    set run [list $y $x_min $x_max [list $inst]]
  }
}
lappend runs $run
puts "eco_hold: [llength $fill] fill cells in [llength $runs] runs"

set windows {}
set removed 0
foreach cell_name $new_cells {
  set inst [$block findInst $cell_name]
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set best -1
  set best_distance inf
  set index 0
  foreach run $runs {
    lassign $run run_y run_low run_high
    if {$run_high - $run_low >= $width} {
      set distance [expr {abs($run_y - $y) + max(0, $run_low - $x, $x + $width - $run_high)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best < 0} {
    error "eco_hold: no run of fill is wide enough for $cell_name"
  }
  lassign [lindex $runs $best] run_y run_low run_high run_cells
  set runs [lreplace $runs $best $best]
  foreach fill_inst $run_cells {
    odb::dbInst_destroy $fill_inst
    incr removed
  }
  $inst setLocation $run_low $run_y
  set row_height [[$inst getMaster] getHeight]
  lappend windows [list [expr {$run_low - $dbu}] [expr {$run_y - $row_height}] [expr {$run_high + $dbu}] [expr {$run_y + 2 * $row_height}]]
  puts [format "eco_hold: %s moved %.1f um onto a run of fill %.2f um wide" $cell_name \
    [expr {double($best_distance) / $dbu}] [expr {double($run_high - $run_low) / $dbu}]]
}
puts "eco_hold: $removed fill cells taken out for [llength $new_cells] new cells"
proc in_window {window x_min y_min x_max y_max} {
  lassign $window x_low y_low x_high y_high
  return [expr {$x_max > $x_low && $x_min < $x_high && $y_max > $y_low && $y_min < $y_high}]
}

# Legalize only the new cells, with every other cell locked where it stands
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
filler_placement [flow_fillers]

# Take the wires off each net whose pins changed, and off the nets of the cells beside the runs of
# fill that the new cells took, and route those nets globally. A routed neighbour's pin can lose
# its access point to a new cell or to the new fill, and the detailed router then stops
# (DRT-1231) unless that net is routed again too.
set neighbours [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach window $windows {
    if {[in_window $window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      dict set neighbours [$inst getName] 1
      break
    }
  }
}
set touched [dict create]
foreach cell_name [dict keys $neighbours] {
  foreach iterm [[$block findInst $cell_name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach cell_name $new_cells {
  foreach iterm [[$block findInst $cell_name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco_hold: [llength $new_cells] new cells, [dict size $neighbours] cells beside them or among them"

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco_hold.rpt
global_connect
puts "eco_hold: [dict size $touched] nets to route again"

# Count the cells by type, and list them
annotate_new_nets
set counts [dict create]
set file [open $build/reports/5_3_hold_cells.txt w]
foreach entry $inserted {
  lassign $entry cell_name net_name name size
  dict incr counts [lindex $delay_cells $size]
  puts $file "$cell_name [lindex $delay_cells $size] $name"
}
close $file
puts "eco_hold: [llength $inserted] delay cells: $counts, [llength $buffers] slew buffers"

summary after
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $build/reports/5_3_hold_after.rpt

write_stage 5_3_eco_hold
