# Cell outlines for the layout picture
source flow/load.tcl

set stage $::env(STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Write the die, then one line per instance: unit, kind and box in um
set out [open $build/$stage.cells w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  } elseif {[$master isCore]} {
    set kind cell
  } else {
    continue
  }
  set box [$inst getBBox]
  set unit [lindex [split [$inst getName] .] 0]
  puts $out [format "%s %s %.3f %.3f %.3f %.3f" $unit $kind \
    [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}
close $out
puts "picture: wrote $build/$stage.cells"
