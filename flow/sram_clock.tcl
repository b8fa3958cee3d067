# SRAM clock branches

# Nets of the free-running tree, reached from the clock port through buffers alone, without the
# SRAM branches themselves
proc free_clock_nets {} {
  set block [ord::get_db_block]
  set result {}
  set nets [list [$block findNet clk]]
  while {[llength $nets]} {
    set next_nets {}
    foreach net $nets {
      if {[$net getFirstOutput] ne "NULL"} {
        lappend result $net
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [string match clock_sram_* [$inst getName]]} {
          continue
        }
        set output [$inst findITerm Y]
        if {[string match BUF* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
          lappend next_nets [$output getNet]
        }
      }
    }
    set nets $next_nets
  }
  return $result
}

# Flops that launch into a macro's inputs, through the collar cell or, where an input has no
# collar (the tag macro), through at most three cells
proc sram_launch_flops {inst} {
  set result {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      lappend nets [$iterm getNet]
    }
  }
  set seen [dict create]
  for {set depth 0} {$depth < 4 && [llength $nets] && !($depth >= 2 && [llength $result])} {incr depth} {
    set next_nets {}
    foreach net $nets {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set cell [$driver getInst]
      if {[string match SDFH* [[$cell getMaster] getName]]} {
        if {$cell ni $result} {
          lappend result $cell
        }
        continue
      }
      foreach input [$cell getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next_nets [$input getNet]
        }
      }
    }
    set nets $next_nets
  }
  return $result
}

# Latest rising clock arrival over a group's macro clock pins, in ps
proc sram_arrival {iterms} {
  set time 0
  foreach iterm $iterms {
    set time [expr {max($time, [clock_arrival [[$iterm getInst] getName] [[$iterm getMTerm] getName]])}]
  }
  return $time
}

# Take a group's buffer off its tap and remove its repeaters
proc sram_branch_remove {group} {
  set block [ord::get_db_block]
  [[$block findInst clock_sram_$group] findITerm A] disconnect
  foreach inst [$block getInsts] {
    if {[string match clock_sram_${group}_hop_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# Hang a group's buffer on a tap net through a given number of repeaters. The first stands beside
# the tap's driver, so that the tap sees one input and no long wire, and the rest are spread evenly,
# first along x and then along y.
proc sram_branch_build {group tap_net x y hops} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[[$tap_net getFirstOutput] getInst] getLocation] start_x start_y
  set run_x [expr {$x - $start_x}]
  set run_y [expr {$y - $start_y}]
  set length [expr {double(abs($run_x) + abs($run_y)) / $dbu}]
  set net $tap_net
  for {set index 1} {$index <= $hops} {incr index} {
    set along [expr {(abs($run_x) + abs($run_y)) * double($index - 1) / $hops}]
    if {$along <= abs($run_x)} {
      set hop_x [expr {$start_x + ($run_x >= 0 ? $along : -$along)}]
      set hop_y $start_y
    } else {
      set hop_x $x
      set hop_y [expr {$start_y + ($run_y >= 0 ? 1 : -1) * ($along - abs($run_x))}]
    }
    set name clock_sram_${group}_hop_$index
    set hop [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] $name]
    [$hop findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$hop findITerm Y] connect $net
    $hop setLocation [expr {int($hop_x)}] [expr {int($hop_y)}]
    $hop setPlacementStatus PLACED
  }
  [[$block findInst clock_sram_$group] findITerm A] connect $net
  return [list $length $hops]
}

# Repeater counts that a branch of a given length may take: none up to 10 um, else from one every
# 64 um, the fastest, to four more than one every reach um. Fewer repeaters reach a far macro
# sooner, and more of them give a near macro a later arrival than its tap alone.
proc sram_hop_options {length reach} {
  if {$length <= 10.0} {
    return 0
  }
  set fewest [expr {int(ceil($length / 64.0))}]
  set most [expr {int(ceil($length / $reach)) + 4}]
  set options {}
  for {set hops $fewest} {$hops <= $most} {incr hops} {
    lappend options $hops
  }
  return $options
}

# Predicted arrival at the macro pins through a tap, in ps at SS: the repeaters (20 ps each), the
# wire's RC at the calibrated clock values, and the macro buffer (35 ps)
proc sram_predict {tap_time length hops} {
  set segment [expr {$length / max(1, $hops)}]
  return [expr {$tap_time + 20.0 * $hops + max(1, $hops) * 0.0026 * $segment * $segment + 0.1 * $length + 35.0}]
}

# Clock each macro ahead of the earliest flop that launches into its inputs. No cell other than the
# collar may stand on those paths, so their hold at FF rests on this advance (plan, SRAM input
# hold). An advance of 20 ps at SS left 119 pins up to 15.9 ps short at FF once routed, one of
# 30 ps left 116 pins on four macros up to 6.3 ps short (release run of e9bfc39), and one of 45 ps
# closed with 0.19 ps on the macros' 50 ps hold check (release 1.4). The check is derated to 55 ps,
# so the advance is at least 55 ps, and a branch may come up to 30 ps earlier, since every macro
# input had at least 470 ps of setup slack at SS and every read data path 28 ps of hold slack at
# FF on the tree stage's estimate. A branch that comes later than the target costs SRAM input hold,
# which nothing else can mend. Each macro's buffer hangs on the tap and repeater count whose
# predicted arrival comes nearest 15 ps before the target, predictions within 4 ps of the target
# and taps beyond two repeaters counting as later, and each round corrects the prediction by the
# arrival measured in the last.
set sram_advance 55.0
set sram_window 30.0
set sram_margin 5.0
set repeater_reach 40.0
set sram_targets [dict create]
set sram_places [dict create]
set sram_offsets [dict create]
set sram_predictions [dict create]
estimate_parasitics -placement
report_worst_slack -max
dict for {group iterms} $sram_groups {
  set launch_time inf
  set launch_count 0
  foreach iterm $iterms {
    foreach flop [sram_launch_flops [$iterm getInst]] {
      set launch_time [expr {min($launch_time, [clock_arrival [$flop getName] CLK])}]
      incr launch_count
    }
  }
  if {!$launch_count} {
    error "cts: no launch flop found for SRAM group $group"
  }
  set box [[[lindex $iterms 0] getInst] getBBox]
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  dict set sram_places $group [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
  dict set sram_targets $group [expr {$launch_time - $sram_advance}]
  dict set sram_offsets $group 0.0
  puts [format "cts: group %s, earliest of %d launch flops at %.1f ps, target %.1f ps" $group $launch_count \
    $launch_time [dict get $sram_targets $group]]
}

# Give the branches a trunk buffer of their own beside the driver of the tree's roots, and keep them
# off the nets from the port to the roots. Hung on the roots' net, 14 branches took every flop
# about 29 ps later.
set root_net [[[$block findInst clkbuf_0_clk] findITerm A] getNet]
set root_driver [[$root_net getFirstOutput] getInst]
set trunk_nets {}
for {set net $root_net} {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {} {
  lappend trunk_nets $net
  set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
}
set sram_trunk [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] clock_sram_trunk]
[$sram_trunk findITerm A] connect [[$root_driver findITerm A] getNet]
set sram_trunk_net [odb::dbNet_create $block clock_sram_trunk_net]
$sram_trunk_net setSigType CLOCK
[$sram_trunk findITerm Y] connect $sram_trunk_net
$sram_trunk setLocation {*}[$root_driver getLocation]
$sram_trunk setPlacementStatus PLACED
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
puts "cts: SRAM trunk beside [$root_driver getName], [llength $trunk_nets] nets from the port to the roots left out"

set rebuild [dict keys $sram_groups]
for {set round 1} {$round <= 8 && [llength $rebuild]} {incr round} {
  set taps {}
  foreach net [concat [free_clock_nets] [list $sram_trunk_net]] {
    if {$net in $trunk_nets} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    lappend taps [list $net [clock_arrival [$driver getName] Y] {*}[$driver getLocation]]
  }
  foreach group $rebuild {
    lassign [dict get $sram_places $group] x y
    set offset [dict get $sram_offsets $group]
    set target [dict get $sram_targets $group]
    set best ""
    set best_error inf
    foreach tap $taps {
      lassign $tap net tap_time tap_x tap_y
      set length [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
      foreach hops [sram_hop_options $length $repeater_reach] {
        set time [expr {[sram_predict $tap_time $length $hops] + $offset}]
        set error [expr {abs($time - ($target - 15.0)) + max(0.0, $time - ($target - $sram_margin - 4.0)) * 2.0
                         + max(0.0, $length - 2 * $repeater_reach) * 0.2}]
        if {$error < $best_error} {
          set best $net
          set best_hops $hops
          set best_time $time
          set best_error $error
        }
      }
    }
    dict set sram_predictions $group [expr {$best_time - $offset}]
    sram_branch_remove $group
    lassign [sram_branch_build $group $best $x $y $best_hops] length hops
    puts [format "cts: round %d, group %s on %s, %.1f um, %d repeaters, predicted %.1f ps" $round $group \
      [$best getName] $length $hops $best_time]
  }
  detailed_placement
  estimate_parasitics -placement
  report_worst_slack -max

  # measure each branch and correct its prediction where it comes later than the target or more
  # than the window before it
  set rebuild {}
  dict for {group iterms} $sram_groups {
    set time [sram_arrival $iterms]
    set target [dict get $sram_targets $group]
    puts [format "cts: round %d, group %s clocked at %.1f ps, target %.1f ps" $round $group $time $target]
    if {$time > $target - $sram_margin || $time < $target - $sram_window} {
      dict set sram_offsets $group [expr {$time - [dict get $sram_predictions $group]}]
      lappend rebuild $group
    }
  }
}
puts "cts: [llength $rebuild] SRAM groups left within $sram_margin ps of their targets or over $sram_window ps before them"
