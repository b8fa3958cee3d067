# Cell mirroring
#
# This replaces optimize_mirroring, which visits nets in the order of their memory addresses, so
# that two builds of one input mirrored different cells. Here nets come in the database's order,
# sorted by length, and a cell stays mirrored where its nets' half-perimeter does not grow.

proc mirror_net_hpwl {net} {
  set box [$net getTermBBox]
  return [expr {[$box dx] + [$box dy]}]
}

proc mirror_cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set max_pins 100
  set mirrored_orient {R0 MY MY R0 MX R180 R180 MX R90 MXR90 MXR90 R90 R270 MYR90 MYR90 R270}

  # Collect signal nets up to 100 pins
  set boxes {}
  set total_before 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set pins [llength [$net getITerms]]
    if {$pins == 0 || $pins > $max_pins} {
      continue
    }
    set box [$net getTermBBox]
    set hpwl [expr {[$box dx] + [$box dy]}]
    set ::mirror_net($net) 1
    incr total_before $hpwl
    lappend boxes [list $hpwl $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # Sort longest first, keeping the database's order for equal lengths (lsort is stable)
  set boxes [lsort -integer -decreasing -index 0 $boxes]

  # Take cells with a pin on a net box's edge
  set candidates {}
  array unset seen
  foreach entry $boxes {
    lassign $entry hpwl net x0 y0 x1 y1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$inst isCore] || [$inst isFixed] || [info exists seen($inst)]} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {$ok && ($x == $x0 || $x == $x1 || $y == $y0 || $y == $y1)} {
        set seen($inst) 1
        lappend candidates $inst
      }
    }
  }

  # Mirror each candidate, undo where its nets grow
  set count 0
  foreach inst $candidates {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [info exists ::mirror_net($net)]} {
        lappend nets $net
      }
    }
    if {[llength $nets] == 0} {
      continue
    }
    set before 0
    foreach net $nets {
      incr before [mirror_net_hpwl $net]
    }
    set orient [$inst getOrient]
    $inst setLocationOrient [dict get $mirrored_orient $orient]
    set after 0
    foreach net $nets {
      incr after [mirror_net_hpwl $net]
    }
    if {$after > $before} {
      $inst setLocationOrient $orient
    } else {
      incr count
    }
  }

  set total_after 0
  foreach entry $boxes {
    incr total_after [mirror_net_hpwl [lindex $entry 1]]
  }
  array unset ::mirror_net
  puts [format "mirror: %d candidates, %d cells mirrored, half-perimeter %.1f um before, %.1f um after (%.2f%%)" \
    [llength $candidates] $count [expr {double($total_before) / $dbu}] [expr {double($total_after) / $dbu}] \
    [expr {$total_before ? 100.0 * ($total_after - $total_before) / $total_before : 0.0}]]
  return $count
}
