# Clock-pin slew by clock net at one corner, with each net's driver, loads and span
# Usage: SLEW_DB=... [SLEW_CORNER=tt] [SLEW_SPEF=...] [SLEW_FLOOR=50] openroad -exit scripts/clock_slew.tcl
# A routed database without SLEW_SPEF is extracted as the clock report does; a placed one is
# estimated. Every clock net whose worst load slew reaches SLEW_FLOOR ps is listed, worst first.
set corner [string toupper [expr {[info exists ::env(SLEW_CORNER)] ? $::env(SLEW_CORNER) : "tt"}]]
set floor [expr {[info exists ::env(SLEW_FLOOR)] ? $::env(SLEW_FLOOR) : 50.0}]
suppress_message STA 1212
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(SLEW_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(RC_TCL)
source flow/wire_rc.tcl
if {[info exists ::env(SLEW_SPEF)] && $::env(SLEW_SPEF) ne ""} {
  read_spef $::env(SLEW_SPEF)
  puts "clock-slew: $::env(SLEW_DB) at $corner with $::env(SLEW_SPEF)"
} elseif {[[$block findNet clk] getWire] ne "NULL"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef_file [file join [file dirname $::env(SLEW_DB)] "clock_slew_[string tolower $corner].spef"]
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
  puts "clock-slew: $::env(SLEW_DB) at $corner, extracted"
} else {
  estimate_parasitics -placement
  puts "clock-slew: $::env(SLEW_DB) at $corner, placement estimate"
}
report_worst_slack -max

# Worst slew at the clock pins of registers, latches, clock gates and macros on each clock net
set rows {}
set pins 0
set over 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  set worst 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [expr {[get_property $pin slew_max] * 1.0}]
    if {![$iterm isClocked] && ![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    incr pins
    if {$slew > 60.0} {
      incr over
    }
    set worst [expr {max($worst, $slew)}]
  }
  if {$worst < $floor} {
    continue
  }
  set master [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
  set name [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
  set box [$net getTermBBox]
  set span [expr {double([$box dx] + [$box dy]) / $dbu}]
  lappend rows [list $worst [format "clock-slew: %6.1f ps  %-44s %-22s %-40s loads %3d span %6.1f um" \
    $worst [$net getName] $master $name $loads $span]]
}
foreach row [lsort -real -decreasing -index 0 $rows] {
  puts [lindex $row 1]
}
if {$pins == 0} {
  error "clock-slew: no clock pin found"
}
puts "clock-slew: $over of $pins clock pins over 60 ps at $corner, [llength $rows] nets at $floor ps or more"
