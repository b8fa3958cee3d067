# Floorplan rules on a placed design
read_db $::env(CHECK_DB)
puts "check: [file tail $::env(CHECK_DB)]"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A design from global placement is legalized first, in this session alone
if {$::env(CHECK_LEGALIZE)} {
  puts "check: legalizing the cells in this session"
  detailed_placement
}
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc fail {message} {
  puts "check: FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "check: pass $message"
}

# Split the instances into macros, taps and other cells
set macros {}
set taps {}
set cells {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps $inst
    set cell_area [expr {$cell_area + $area}]
  } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline: a 1.6:1 rectangle, at the frozen size once there is one
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect / $::env(ASPECT) - 1) > 0.01} {
  fail [format "core is %.3f x %.3f um, aspect %.3f against %.2f" $core_width $core_height $aspect $::env(ASPECT)]
} else {
  pass [format "core is %.3f x %.3f um, aspect %.3f" $core_width $core_height $aspect]
}
if {$::env(CORE_WIDTH) ne ""} {
  if {abs($core_width - $::env(CORE_WIDTH)) > 0.06 || abs($core_height - $::env(CORE_HEIGHT)) > 0.28} {
    fail "core differs from the frozen outline of $::env(CORE_WIDTH) x $::env(CORE_HEIGHT) um"
  } else {
    pass "core has the frozen outline"
  }
}

# Utilization: cells, taps and macros over the core, from the start value up to what repair may add
set utilization [expr {($cell_area + $macro_area) / $core_width / $core_height}]
set lowest [expr {$::env(UTILIZATION) - 0.01}]
set highest $::env(UTILIZATION_MAX)
if {$utilization < $lowest || $utilization > $highest} {
  fail [format "utilization %.1f%% lies outside %.1f%% to %.1f%%" [expr {100 * $utilization}] [expr {100 * $lowest}] [expr {100 * $highest}]]
} else {
  pass [format "utilization %.1f%% (%d cells, %d taps, %d macros)" [expr {100 * $utilization}] [llength $cells] [llength $taps] [llength $macros]]
}

# Macros by kind, in the order of the index in their names
proc macros_of {master_name} {
  set found {}
  foreach macro $::macros {
    if {[[$macro getMaster] getName] eq $master_name} {
      lappend found [list [$macro getName] $macro]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}
set data_macros [macros_of fakeregfile_128x64]
set hold_macros [macros_of fakeregfile_32x46]
set tag_macros [macros_of fakeram7_64x28]
if {[llength $data_macros] != 16 || [llength $hold_macros] != 4 || [llength $tag_macros] != 1} {
  fail "found [llength $data_macros] data, [llength $hold_macros] hold and [llength $tag_macros] tag macros"
}

# Banks: each pair faces across a channel, MY on the west and R0 on the east; rows flush with the core
set channel $::env(BANK_CHANNEL)
set bank_faults 0
set north 0
set south 0
for {set bank 0} {$bank < [llength $data_macros] / 2} {incr bank} {
  set west [lindex $data_macros [expr {2 * $bank}]]
  set east [lindex $data_macros [expr {2 * $bank + 1}]]
  if {[$west getBBox] ne "" && [[$west getBBox] xMin] > [[$east getBBox] xMin]} {
    lassign [list $east $west] west east
  }
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    fail "bank $bank: orientations [$west getOrient] and [$east getOrient], not MY and R0"
    incr bank_faults
  }
  set gap [um [expr {[$east_box xMin] - [$west_box xMax]}]]
  if {$gap < $channel - 0.001} {
    fail [format "bank %d: channel of %.3f um, narrower than %.1f um" $bank $gap $channel]
    incr bank_faults
  }
  if {[$west_box yMin] != [$east_box yMin]} {
    fail "bank $bank: its macros are not side by side"
    incr bank_faults
  }
  set grid_slack [expr {0.048 * $dbu}]
  if {abs([$west_box yMax] - [$core yMax]) < $grid_slack} {
    incr north
  } elseif {abs([$west_box yMin] - [$core yMin]) < $grid_slack} {
    incr south
  } else {
    fail "bank $bank: lies flush with neither the north nor the south edge of the core"
    incr bank_faults
  }
}
if {$north != 4 || $south != 4} {
  fail "$north banks on the north edge and $south on the south edge, not four and four"
} elseif {!$bank_faults} {
  pass "8 banks face across channels of at least $channel um, four flush north and four flush south"
}

# Hold macros: two facing pairs in the east strip, east of every bank
set band_right 0
foreach macro $data_macros {
  set band_right [expr {max($band_right, [[$macro getBBox] xMax])}]
}
set hold_faults 0
foreach {west east} $hold_macros {
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    fail "hold pair [$west getName]: orientations [$west getOrient] and [$east getOrient], not MY and R0"
    incr hold_faults
  }
}
foreach macro [concat $hold_macros $tag_macros] {
  if {[[$macro getBBox] xMin] < $band_right} {
    fail "[$macro getName] lies west of the banks, not in the east strip"
    incr hold_faults
  }
}
if {!$hold_faults} {
  pass "hold and tag macros lie in the east strip, the hold pairs facing"
}

# Keep-outs: no cell within the halo around a macro
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [concat $cells $taps] {
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      if {$intruders < 10} {
        fail "[$inst getName] lies within the keep-out of [$macro getName]"
      }
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders cells lie within the $::env(MACRO_HALO) um keep-outs"
} else {
  pass "no cell within the $::env(MACRO_HALO) um keep-out of any macro"
}

# Pins by edge
proc edge_of {bterm} {
  set box [$bterm getBBox]
  set die [$::block getDieArea]
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
set pin_faults 0
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set edge [edge_of $bterm]
  set box [$bterm getBBox]
  switch -glob $name {
    quad_* - order_* { set wanted east }
    l2_* { set wanted north }
    ring_* - scan_* - test_* { set wanted south }
    clk - rst_n { set wanted southwest }
    default { set wanted unknown }
  }
  if {$wanted eq "southwest"} {
    # within 50 um of the corner, on the west or south edge
    set distance [expr {[um [$box xMin]] + [um [$box yMin]]}]
    if {$edge ni {west south} || $distance > 50} {
      fail "pin $name lies on the $edge edge, [format %.1f $distance] um from the southwest corner"
      incr pin_faults
    }
  } elseif {$edge ne $wanted} {
    fail "pin $name lies on the $edge edge, not the $wanted edge"
    incr pin_faults
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {M4 M5 M6 M7}} {
        fail "pin $name is on $layer, outside M4 to M7"
        incr pin_faults
      }
    }
  }
}
if {!$pin_faults} {
  pass "$pins signal pins on their edges, on M4 to M7"
}

# Port registers: each within 20 um of its pin
source flow/port_registers.tcl
set port_limit 20.0
set far 0
set worst 0.0
set registers [port_registers]
foreach pair $registers {
  lassign $pair bterm flop
  lassign [pin_middle $bterm] pin_x pin_y
  set box [$flop getBBox]
  set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]]
  set worst [expr {max($worst, $distance)}]
  if {$distance > $port_limit} {
    if {$far < 20} {
      fail [format "port register %s lies %.1f um from pin %s" [$flop getName] $distance [$bterm getName]]
    } else {
      incr ::failures
    }
    incr far
  }
}
if {![llength $registers]} {
  fail "no port register found"
} elseif {$far} {
  puts "check: $far of [llength $registers] port registers lie over $port_limit um from their pins"
} else {
  pass [format "%d port registers within %.0f um of their pins, farthest %.1f um" [llength $registers] $port_limit $worst]
}

# Routing layers: signals up to the limit's top layer, supply pins on M9 alone
set limits [read [open signoff/rop_slice.limits.toml]]
if {![regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer]} {
  fail "the limits give no top routing layer"
  set top_layer M7
}
set max_layer [$block getMaxRoutingLayer]
set layer_name [[[ord::get_db_tech] findRoutingLayer $max_layer] getName]
if {$layer_name ne $top_layer} {
  fail "the flow routes signals up to $layer_name, the limit is $top_layer"
} else {
  pass "the flow routes signals up to $layer_name"
}
set supply_pins 0
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    fail "no supply pin $net"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ne "M9"} {
        fail "supply pin $net has a shape on $layer"
      }
      incr supply_pins
    }
  }
}
pass "$supply_pins supply pin shapes on M9"

# Taps: every cell within the kit's distance of a tap along both of its wells. A tap serves both
# wells of its own row, and one well of each row beside it, but only along an unbroken row: a macro
# cuts the wells.
set reach [expr {30.0 * $dbu}]
set row_height [expr {round(0.27 * $dbu)}]
array set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments([expr {([$box yMin] - [$core yMin]) / $row_height}]) [list [$box xMin] [$box xMax]]
}
array set segment_taps {}
proc segment_of {row x} {
  if {![info exists ::segments($row)]} {
    return ""
  }
  foreach segment $::segments($row) {
    lassign $segment x0 x1
    if {$x >= $x0 && $x <= $x1} {
      return "$row,$x0"
    }
  }
  return ""
}
foreach tap $taps {
  set box [$tap getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set row [expr {([$box yMin] - [$core yMin]) / $row_height}]
  lappend segment_taps([segment_of $row $x]) $x
}
proc nearest_tap {row x} {
  set segment [segment_of $row $x]
  if {$segment eq "" || ![info exists ::segment_taps($segment)]} {
    return 1e12
  }
  set best 1e12
  foreach tap_x $::segment_taps($segment) {
    set best [expr {min($best, abs($tap_x - $x))}]
  }
  return $best
}

# Channels between the two macros of a bank and of a hold pair
set channels {}
foreach {west east} [concat $data_macros $hold_macros] {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  if {[$west_box xMin] > [$east_box xMin]} {
    lassign [list $east_box $west_box] west_box east_box
  }
  lappend channels [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
}
set uncovered 0
set channel_cells 0
set channel_uncovered 0
set worst 0
foreach inst $cells {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [$box yMin]
  set row [expr {($y - [$core yMin]) / $row_height}]
  set own [nearest_tap $row $x]
  set below [expr {min($own, [nearest_tap [expr {$row - 1}] $x])}]
  set above [expr {min($own, [nearest_tap [expr {$row + 1}] $x])}]
  set distance [expr {max($below, $above)}]
  set worst [expr {max($worst, $distance)}]
  set in_channel 0
  foreach area $channels {
    lassign $area x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set in_channel 1
      break
    }
  }
  incr channel_cells $in_channel
  if {$distance > $reach} {
    incr uncovered
    if {$in_channel} {
      incr channel_uncovered
    }
    if {$uncovered <= 10} {
      fail [format "%s lies %.1f um from a tap" [$inst getName] [um $distance]]
    }
  }
}
set channel_rows 0
set tapped_rows 0
foreach area $channels {
  lassign $area x0 y0 x1 y1
  for {set row [expr {($y0 - [$core yMin]) / $row_height}]} {$row * $row_height + [$core yMin] < $y1} {incr row} {
    if {$row * $row_height + [$core yMin] < $y0 + $halo || ($row + 1) * $row_height + [$core yMin] > $y1 - $halo} {
      continue
    }
    incr channel_rows
    if {[nearest_tap $row [expr {($x0 + $x1) / 2}]] < $x1 - $x0} {
      incr tapped_rows
    }
  }
}
if {$uncovered} {
  fail "$uncovered cells lie beyond 30 um of a tap, $channel_uncovered of them in channels"
} else {
  pass [format "every cell within 30 um of a tap on both wells (farthest %.1f um)" [um $worst]]
}
if {$tapped_rows != $channel_rows} {
  fail "[expr {$channel_rows - $tapped_rows}] of $channel_rows channel rows have no tap"
} else {
  pass "all $channel_rows rows of the [llength $channels] macro channels hold taps ($channel_cells cells there)"
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: floorplan rules met"
