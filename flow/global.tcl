# Global placement
source flow/load.tcl
read_stage 2_2_grid
set_parasitics

# Place and repair with the functional and BIST paths both timed, so that one session serves both modes
read_constraints $::env(SDC_FLOW)

# Keep timing-driven placement from buffering the nets between the SRAM pins and their flops, where
# a buffer is a second cell. It left a buffer ahead of 226 read data flops on the fifth pass's
# trial. The nets are freed again after placement, so that the placement stage can split their
# other loads off.
source flow/collars.tcl
set collar_nets {}
foreach path [collar_paths] {
  foreach net [lindex $path 2] {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend collar_nets $net
    }
  }
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(1.5 * $dbu)}]

# Place every collar cell, and the flops on its pin's functional path, beside the SRAM pin in the
# channel, so that their nets need no repair buffer: a buffer there would be a second cell between
# the pin and its flop. A cell on several pins' paths goes to their middle.
set targets [dict create]
foreach path [collar_paths] {
  lassign $path iterm cells nets
  set macro_box [[$iterm getInst] getBBox]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set east [expr {$pin_x - [$macro_box xMin] > [$macro_box xMax] - $pin_x}]
  set x [expr {$east ? [$macro_box xMax] + $margin : [$macro_box xMin] - $margin}]
  foreach cell $cells {
    dict lappend targets $cell [list $x $pin_y $east]
  }
}
# Set each collar cell in a free site of its row next to its target (stepping away from the macro,
# then to the neighbouring rows) and hold it there while the placer runs, so that the placer counts
# the collar cells' area in the channels. Moved in after placement, they filled the hold macros'
# channel to 103% of an 8 um bin and the bins beside the tag macro's pins to 98%, and legalization
# pushed the channel's logic into its south mouth, where detailed routing stalled (trial t13).
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_count [llength [$block getRows]]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
array unset used
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    for {set r [expr {max(0, ([$box yMin] - $halo - [$core yMin]) / $row_height)}]} \
        {$r < $row_count && [$core yMin] + $r * $row_height < [$box yMax] + $halo} {incr r} {
      lappend used($r) [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
    }
  }
}
proc free_x {r x width step} {
  upvar used used
  for {set tries 0} {$tries < 200} {incr tries} {
    set hit {}
    if {[info exists used($r)]} {
      foreach span $used($r) {
        if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
          set hit $span
          break
        }
      }
    }
    if {$hit eq {}} {
      return $x
    }
    set x [expr {$step > 0 ? [lindex $hit 1] : [lindex $hit 0] - $width}]
  }
  return {}
}
set collar_cells 0
set held {}
set shift 0
set cells_by_y [lsort -real -index 1 [lmap {cell points} $targets {
  list $cell [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}] $points
}]]
foreach entry $cells_by_y {
  lassign $entry cell y points
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set width [[$cell getMaster] getWidth]
  set east [lindex $points 0 2]
  if {!$east} {
    set x [expr {$x - $width}]
  }
  set step [expr {$east ? 1 : -1}]
  set origin [expr {[$core xMin] + ($east ? int(ceil(double($x - [$core xMin]) / $site_width)) : int(floor(double($x - [$core xMin]) / $site_width))) * $site_width}]
  set row0 [expr {int(round(double($y - $row_height / 2 - [$core yMin]) / $row_height))}]
  set best {}
  foreach dr {0 -1 1 -2 2 -3 3 -4 4} {
    set r [expr {$row0 + $dr}]
    if {$r < 0 || $r >= $row_count} {
      continue
    }
    set fx [free_x $r $origin $width $step]
    if {$fx eq {} || $fx < [$core xMin] || $fx + $width > [$core xMax] || abs($fx - $origin) > 10 * $dbu} {
      continue
    }
    set cost [expr {abs($fx - $origin) + abs($dr) * $row_height}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $r $fx]
    }
  }
  if {$best eq {}} {
    error "global: no free site for collar cell [$cell getName]"
  }
  lassign $best cost r fx
  lappend used($r) [list $fx [expr {$fx + $width}]]
  $cell setOrient [expr {$r % 2 ? "MX" : "R0"}]
  $cell setLocation $fx [expr {[$core yMin] + $r * $row_height}]
  $cell setPlacementStatus FIRM
  lappend held $cell
  incr collar_cells
  set shift [expr {max($shift, $cost)}]
}
puts "global: $collar_cells collar cells and flops set in free sites at their SRAM pins, held during placement, farthest [expr {$shift / double($dbu)}] um from its target"

# Place, and connect the supplies of the buffers that timing-driven placement keeps
set place_args [list -timing_driven -density $::env(PLACE_DENSITY)]
if {$::env(PLACE_ROUTABILITY)} {
  lappend place_args -routability_driven
}
global_placement {*}$place_args
global_connect
foreach net $collar_nets {
  $net setDoNotTouch 0
}
puts "global: [llength $collar_nets] collar nets kept from buffering during placement"

foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Move every port register to its pin. Timing-driven placement left some of them 41 um inside,
# where the port's wire took the whole port budget; beside the pin, the wire is a register path
# with a full cycle. A register whose pin lies over a macro goes to the nearer channel beside it.
source flow/port_registers.tcl
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

# merge the boxes of abutting macros, so that a register leaves the whole block
set merged 1
while {$merged} {
  set merged 0
  for {set i 0} {$i < [llength $macro_boxes] && !$merged} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macro_boxes] && !$merged} {incr j} {
      lassign [lindex $macro_boxes $i] left bottom right top
      lassign [lindex $macro_boxes $j] other_left other_bottom other_right other_top
      if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
        set union [list [expr {min($left, $other_left)}] [expr {min($bottom, $other_bottom)}] \
          [expr {max($right, $other_right)}] [expr {max($top, $other_top)}]]
        set macro_boxes [lreplace [lreplace $macro_boxes $j $j] $i $i $union]
        set merged 1
      }
    }
  }
}
set moved 0
foreach pair [port_registers] {
  lassign $pair bterm flop
  lassign [pin_middle $bterm] x y
  set width [[$flop getMaster] getWidth]
  set height [[$flop getMaster] getHeight]
  set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin - $width, $x - $width / 2))}]
  set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin - $height, $y - $height / 2))}]
  foreach box $macro_boxes {
    lassign $box left bottom right top
    if {$x + $width > $left && $x < $right && $y + $height > $bottom && $y < $top} {
      set to_left [expr {$left - $width}]
      if {$to_left < [$core xMin] || ($right + $width <= [$core xMax] && $right - $x < $x + $width - $left)} {
        set x $right
      } else {
        set x $to_left
      }
    }
  }
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  incr moved
}
puts "global: $moved port registers moved to their pins"

# Join every scan flop's enable to scan_en
set scan_enable [$block findNet scan_en]
set joined 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    if {[$enable getNet] eq "NULL"} {
      $enable connect $scan_enable
      incr joined
    }
  }
}
puts "global: $joined scan enables joined to scan_en"
check_constrained

# Macros must lie in the core, on the grid and apart, with every supply pin connected
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults 0
foreach macro $macros {
  set box [$macro getBBox]
  lassign [$macro getLocation] x y
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macros: [$macro getName] lies outside the core"
    incr faults
  }
  if {$x % $grid || $y % $grid} {
    puts "macros: [$macro getName] lies off the manufacturing grid"
    incr faults
  }
  if {![$macro isFixed]} {
    puts "macros: [$macro getName] is not fixed"
    incr faults
  }
  foreach other $macros {
    if {$other eq $macro} {
      break
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "macros: [$macro getName] overlaps [$other getName]"
      incr faults
    }
  }
}
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr unpowered
    }
  }
}
puts "global: [llength $macros] macros checked, $faults macro faults, $unpowered unconnected supply pins"
if {$faults || $unpowered} {
  error "global: illegal macros or unconnected supplies"
}

# Timing at global placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 3_1_global
