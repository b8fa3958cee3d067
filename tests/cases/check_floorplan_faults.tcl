# Planted floorplan faults
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Start from legal cells
detailed_placement
set dbu [$block getDbUnitsPerMicron]

# Data macros by name
set data_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend data_macros [$inst getName]
  }
}
set data_macros [lsort -dictionary $data_macros]
set west [$block findInst [lindex $data_macros 0]]
set east [$block findInst [lindex $data_macros 1]]
if {[[$west getBBox] xMin] > [[$east getBBox] xMin]} {
  lassign [list $east $west] west east
}

# Turn the west macro of the first bank to face away from its channel
set before [$west getBBox]
set x [$before xMin]
set y [$before yMin]
$west setPlacementStatus PLACED
$west setOrient R0
set after [$west getBBox]
lassign [$west getLocation] origin_x origin_y
$west setLocation [expr {$origin_x + $x - [$after xMin]}] [expr {$origin_y + $y - [$after yMin]}]
$west setPlacementStatus FIRM
puts "faults: [$west getName] turned to R0"

# Move a quad link pin to the north edge
set die [$block getDieArea]
place_pin -pin_name quad_valid -layer M5 -location [list 150.012 [expr {double([$die yMax]) / $dbu}]] \
  -pin_size {0.024 0.4} -force_to_die_boundary
puts "faults: quad_valid moved to the north edge"

# Move a cell into the keep-out beside the east macro of the first bank
set box [$east getBBox]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    $inst setLocation [expr {[$box xMax] + 100}] [expr {[$box yMin] + 5 * 270}]
    puts "faults: [$inst getName] moved into the keep-out of [$east getName]"
    break
  }
}

# Remove the taps of the first bank's channel
set west_box [$west getBBox]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    continue
  }
  set tap [$inst getBBox]
  set x [expr {([$tap xMin] + [$tap xMax]) / 2}]
  if {$x > [$west_box xMax] && $x < [$box xMin] && [$tap yMin] < [$box yMax]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "faults: $removed taps removed from the first bank's channel"

write_db $::env(FAULT_DB)
