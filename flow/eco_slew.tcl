# Slew misses of the routed design at SS, for buffers in the hold ECO
source flow/load.tcl
read_stage 5_2_route
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_spef $build/5_3_hold.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# Pins over the slew limit, from the timer's own report
with_output_to_variable text { report_check_types -max_slew -violators -digits 1 }
puts $text
set nets [dict create]
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    dict set nets [get_full_name [get_nets -of_objects [get_pins $name]]] 1
  }
}

# For each net, the loads more than 10 um from the driver, or every load when none is that far.
# The buffer that the hold ECO places beside the driver takes them.
set far_limit 10.0
set file [open $build/5_3_slew.txt w]
foreach net_name [dict keys $nets] {
  set net [get_nets $net_name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [$driver is_top_level_port]} {
    error "eco_slew: net $net_name has no single cell driver"
  }
  lassign [[sta::sta_to_db_inst [$driver instance]] getLocation] driver_x driver_y
  set near {}
  set far {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_inst [$load instance]] getLocation] x y
    set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
    if {$distance > $far_limit} {
      lappend far [get_full_name $load]
    } else {
      lappend near [get_full_name $load]
    }
  }
  if {![llength $far]} {
    set far $near
  }
  puts $file [join [concat [get_full_name $driver] $far] { }]
  puts "eco_slew: $net_name: [llength $far] loads to a buffer beside [get_full_name $driver]"
}
close $file
puts "eco_slew: [dict size $nets] nets over the slew limit at SS"
