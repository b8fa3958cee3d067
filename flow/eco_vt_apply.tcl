# The threshold-flavour swaps of flow/eco_vt.tcl, applied to the routed database as it was routed
source flow/load.tcl
read_stage 5_3_hold_route
set block [ord::get_db_block]
set db [ord::get_db]

set file [open $build/5_3_vt_swaps.txt]
set swaps 0
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  # names keep their backslashes (the database's escapes), so the line is not read as a Tcl list
  if {![regexp {^(\S+) (\S+) (\S+)$} $line -> name before after]} {
    error "eco_vt_apply: unreadable line '$line'"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_vt_apply: no cell $name"
  }
  if {[[$inst getMaster] getName] ne $before} {
    error "eco_vt_apply: $name is [[$inst getMaster] getName], not $before"
  }
  set master [$db findMaster $after]
  if {$master eq "NULL"} {
    error "eco_vt_apply: no master $after"
  }
  $inst swapMaster $master
  incr swaps
}
close $file
puts "eco_vt_apply: $swaps swaps applied to 5_3_hold_route.odb"
write_stage 5_4_eco_route
