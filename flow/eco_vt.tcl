# Threshold-flavour ECO on the routed design: faster flavours for the last setup and slew misses
#
# The kit draws each cell alike in its three flavours (RVT, LVT, SLVT): their LEF views differ only
# in the implant layers of the obstructions, so a swap keeps every pin shape, and the routing
# stands as it is. The stage times the routed design on the parasitics that the sign-off run
# extracts, under the functional mode's constraints, at SS, TT and FF. Hold comes first: no cell may
# enter a collar net, so the clock gate or leaf buffer that clocks the flops launching into a
# failing SRAM input, or into any other failing endpoint, moves one flavour slower, and a move
# that breaks hold or setup at those flops, makes their latest clock arrival later than the tree's
# latest before the stage, takes their clock-pin slew at TT over 55 ps, or takes a port register
# among them over 40 ps from the mean register arrival at SS is taken back. Then the cells of each path that misses setup (with a small margin)
# move one flavour faster, and the driver of each pin over the slew limit, and any such swap whose
# cell is left with less than the hold floor at FF is taken back. Flops, latches, clock gates,
# clock cells, collar cells and the hold delay cells keep their flavour on setup paths; a flop
# that drives a slew miss may move.
source flow/load.tcl
read_stage 5_3_hold_route
set block [ord::get_db_block]
set db [ord::get_db]

# Extract as the sign-off run does (via resistances in ohm per cut, which the kit's technology LEF
# lacks, and one process corner), and read the SPEF for each corner
set cut_ohms {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
foreach {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/5_3_vt.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/5_3_vt.spef
}

# The constraints come after the parasitics: their port budgets count from the mean clock arrival
# at the registers, which the sign-off run takes on the extracted routing. Read before the SPEF,
# the budgets rested on unannotated wires, and an input path that the stage read at +5.3 ps missed
# by 8.1 ps in the sign-off run (l2_rsp_valid, run of a8b84db).
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# Setup margin on the extracted routing, in ps, and the least hold slack that a swapped cell may
# keep at its outputs
set setup_margin 5.0
set hold_floor 5.0

# Paths that end below a slack, one for each endpoint. The timer's running worst slack has read
# wrong after a flop changed master in the session (-965.9 ps where no path was below -50 ps), so
# every figure of this stage comes from the paths themselves.
proc failing_paths {kind limit} {
  return [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
}
proc worst_of {kind} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
  set worst inf
  foreach path $paths {
    set worst [expr {min($worst, [$path slack] * 1e12)}]
  }
  return $worst
}
proc summary {when} {
  # each search frees the paths of the one before, so each list is read before the next search
  set setup_count 0
  set tns 0.0
  foreach path [failing_paths max 0.0] {
    incr setup_count
    set tns [expr {$tns + [$path slack] * 1e12}]
  }
  set hold_count [llength [failing_paths min 0.0]]
  set setup [worst_of max]
  set hold [worst_of min]
  puts [format "eco_vt: %s: setup %.1f ps (%d endpoints below 0, %.1f ps in all), hold %.1f ps (%d endpoints below 0), %d slew pins" \
    $when $setup $setup_count $tns $hold $hold_count [llength [slew_pins]]]
}

# Pins over the slew limit, from the timer's own report
proc slew_pins {} {
  with_output_to_variable text { report_check_types -max_slew -violators -digits 1 }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] && $name ni $pins} {
      lappend pins $name
    }
  }
  return $pins
}

# The next faster flavour of a master, or "" where there is none
proc faster_master {master} {
  set name [$master getName]
  if {[regexp {^(.*)_ASAP7_75t_R$} $name -> base]} {
    set next [$::db findMaster ${base}_ASAP7_75t_L]
  } elseif {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    set next [$::db findMaster ${base}_ASAP7_75t_SL]
  } else {
    return ""
  }
  return [expr {$next eq "NULL" ? "" : $next}]
}

# Cells that keep their flavour on setup paths: flops, latches and clock gates (their outputs start
# the scan paths too), the hold delay cells, the cells that drive clock nets, and the collar cells
# that drive SRAM inputs (held at RVT for the SRAM inputs' hold)
set kept [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|HB[0-9])} [[$inst getMaster] getName]]} {
    dict set kept $inst 1
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      dict set kept $inst 1
    }
  }
}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getFirstOutput] ne "NULL"} {
      dict set kept [[[$iterm getNet] getFirstOutput] getInst] 1
    }
  }
}
puts "eco_vt: [dict size $kept] cells keep their flavour on setup paths"

# Least hold slack over a cell's outputs, in ps
proc output_hold {inst} {
  set worst inf
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    # the database escapes brackets in names, as a pattern of get_pins expects
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {min($worst, [get_property $pin slack_min])}]
  }
  return $worst
}

# The next slower flavour of a master, or "" where there is none
proc slower_master {master} {
  set name [$master getName]
  if {[regexp {^(.*)_ASAP7_75t_SL$} $name -> base]} {
    set next [$::db findMaster ${base}_ASAP7_75t_L]
  } elseif {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    set next [$::db findMaster ${base}_ASAP7_75t_R]
  } else {
    return ""
  }
  return [expr {$next eq "NULL" ? "" : $next}]
}

# Least hold slack at the data inputs, and least setup slack at the outputs, of the cells that a
# clock driver clocks, through clock gates and buffers down to the flops and macros, in ps
proc sink_slacks {driver} {
  set hold inf
  set setup inf
  set drivers [list [get_cells [$driver getName]]]
  while {[llength $drivers]} {
    set drivers [lassign $drivers cell]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set instance [$load instance]
      if {[regexp {^(ICG|BUF)} [get_property $instance ref_name]]} {
        lappend drivers $instance
        continue
      }
      foreach pin [get_pins -of_objects $instance] {
        set direction [get_property $pin direction]
        if {$direction eq "input" && [regsub {.*/} [get_full_name $pin] {}] ni {CLK clk}} {
          set slack [get_property $pin slack_min]
          if {[string is double -strict $slack]} {
            set hold [expr {min($hold, $slack)}]
          }
        } elseif {$direction eq "output"} {
          set slack [get_property $pin slack_max]
          if {[string is double -strict $slack]} {
            set setup [expr {min($setup, $slack)}]
          }
        }
      }
    }
  }
  return [list $hold $setup]
}

# Latest clock arrival at SS, worst clock-pin slew at TT, and the farthest arrival of a port
# register from the mean register arrival at SS, over the clock pins of the registers, clock gates
# and macros that a clock driver clocks, through clock gates and buffers, in ps. A hold round that
# slows a clock driver may not take any of them past its bound, since a slower flavour drives the
# clock pins with more slew and later. The sign-off misses of the build of 669f957 (76.9 ps of
# clock-pin slew at TT, 448.8 ps of insertion at SS) were later read on the routed database before
# this stage, so this bound is not what mends them (run record Clock-pin slew and clock tree of
# the refused-pick build, read by stage).
proc vertex_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {$path eq "NULL" ? 0.0 : [$path arrival] * 1e12}]
}
proc tt_slew {pin} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set text [$vertex slew_scenes_string $rf $::tt_scenes max 0 3]
      if {![string is double -strict $text]} {
        error "eco_vt: no TT slew at [get_full_name $pin] ($text)"
      }
      set worst [expr {max($worst, $text * 1.0)}]
    }
  }
  return $worst
}
proc sink_clock {driver} {
  # bring the arrivals up to date after a swap: the arrival query alone reads them as they stand
  sta::find_timing
  set latest 0.0
  set slew 0.0
  set port_offset 0.0
  set drivers [list [get_cells [$driver getName]]]
  while {[llength $drivers]} {
    set drivers [lassign $drivers cell]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set instance [$load instance]
      set slew [expr {max($slew, [tt_slew $load])}]
      if {[string match BUF* [get_property $instance ref_name]]} {
        lappend drivers $instance
        continue
      }
      if {[string match ICG* [get_property $instance ref_name]]} {
        lappend drivers $instance
      }
      set time [vertex_arrival $load]
      set latest [expr {max($latest, $time)}]
      if {[dict exists $::port_flops [get_full_name $instance]]} {
        set port_offset [expr {max($port_offset, abs($time - $::register_mean))}]
      }
    }
  }
  return [list $latest $slew $port_offset]
}

# The clock driver of a flop, or of a clock gate or buffer, as a database instance, or NULL
proc clock_driver {instance} {
  set pin [get_pins -of_objects $instance -filter "name == CLK || name == A"]
  if {[llength $pin] != 1} {
    return NULL
  }
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver eq ""} {
    return NULL
  }
  return [sta::sta_to_db_inst [$driver instance]]
}

# Swap each cell one flavour faster; return the swaps as {cell master-before master-after}
proc swap_faster {insts} {
  set swaps {}
  foreach inst $insts {
    set next [faster_master [$inst getMaster]]
    if {$next ne ""} {
      lappend swaps [list $inst [$inst getMaster] $next]
      $inst swapMaster $next
    }
  }
  return $swaps
}

# Take back the swaps that leave a cell below the hold floor
proc undo_hold_breaks {swaps} {
  set kept_swaps {}
  set undone 0
  foreach swap $swaps {
    lassign $swap inst master
    set hold [output_hold $inst]
    if {$hold < $::hold_floor} {
      puts [format "eco_vt: %s back to %s, hold %.1f ps" [$inst getName] [$master getName] $hold]
      $inst swapMaster $master
      incr undone
    } else {
      lappend kept_swaps $swap
    }
  }
  return $kept_swaps
}

summary before
report_check_types -max_slew -violators -digits 1 > $build/reports/5_3_vt_slew_before.rpt

# The typical corner's scenes, for clock-pin slew, and the latest clock arrival at SS over every
# register and macro clock pin before any swap
set tt_scenes [sta::find_scenes tt]
if {![llength $tt_scenes]} {
  error "eco_vt: no typical corner loaded (CORNERS is $::env(CORNERS))"
}
set clock_slew_limit 55.0
set port_offset_limit 40.0
set tree_latest 0.0
set register_total 0.0
set register_count 0
foreach iterm_inst [$block getInsts] {
  set register [regexp {^(SDF|DFF|DHL|DLL)} [[$iterm_inst getMaster] getName]]
  if {!$register && ![[$iterm_inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$iterm_inst getITerms] {
    if {[$iterm isClocked] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set time [vertex_arrival [get_pins "[$iterm_inst getName]/[[$iterm getMTerm] getName]"]]
      set tree_latest [expr {max($tree_latest, $time)}]
      if {$register} {
        set register_total [expr {$register_total + $time}]
        incr register_count
      }
    }
  }
}
set register_mean [expr {$register_total / $register_count}]
source flow/port_registers.tcl
set port_flops [dict create]
foreach pair [port_registers] {
  dict set port_flops [get_full_name [get_cells [[lindex $pair 1] getName]]] 1
}
puts [format "eco_vt: clock arrival at SS before the swaps: latest %.1f ps, register mean %.1f ps; %d port registers held within %.1f ps of the mean, clock-pin slew at TT to %.1f ps" \
  $tree_latest $register_mean [dict size $port_flops] $port_offset_limit $clock_slew_limit]
set all_swaps {}

# Hold: each round moves the clock driver of every flop that launches into a failing endpoint (or,
# where that driver is at RVT, the driver above it) one flavour slower, and takes the move back where the driver's flops lose hold at their inputs or
# setup at their outputs below zero (or below their figure before, if that was already negative).
# The gating checks of a slower clock gate are left to the setup rounds. SRAM inputs need this,
# since no cell may enter a collar net; the other hold misses left after routing have had only
# RVT cells between a launch flop clocked early and a capture flop clocked late (run of a8b84db).
for {set round 1} {$round <= 3} {incr round} {
  set drivers [dict create]
  foreach path [failing_paths min 0.0] {
    # the launch flop's clock driver, or the driver one level up where that one is at RVT
    set driver [clock_driver [[get_property $path startpoint] instance]]
    if {$driver ne "NULL" && [slower_master [$driver getMaster]] eq ""} {
      set driver [clock_driver [get_cells [$driver getName]]]
    }
    if {$driver ne "NULL"} {
      dict set drivers $driver 1
    }
  }
  if {![dict size $drivers]} {
    break
  }
  set moved 0
  foreach driver [dict keys $drivers] {
    set next [slower_master [$driver getMaster]]
    if {$next eq ""} {
      continue
    }
    lassign [sink_slacks $driver] hold_before setup_before
    lassign [sink_clock $driver] latest_before slew_before port_before
    set master [$driver getMaster]
    $driver swapMaster $next
    lassign [sink_slacks $driver] hold_after setup_after
    lassign [sink_clock $driver] latest_after slew_after port_after
    if {$hold_after < min(0.0, $hold_before) || $setup_after < min(0.0, $setup_before)
        || $latest_after > max($tree_latest, $latest_before)
        || $slew_after > max($clock_slew_limit, $slew_before)
        || $port_after > max($port_offset_limit, $port_before)} {
      puts [format "eco_vt: %s stays %s: its flops' hold %.1f ps, setup %.1f ps, latest clock %.1f ps, clock-pin slew at TT %.1f ps, port register offset %.1f ps" \
        [$driver getName] [$master getName] $hold_after $setup_after $latest_after $slew_after $port_after]
      $driver swapMaster $master
    } else {
      lappend all_swaps [list $driver $master $next]
      incr moved
    }
  }
  puts "eco_vt: hold round $round, [dict size $drivers] clock drivers of launch flops, $moved one flavour slower"
}

# Setup: each round moves every free cell on the worst path to each endpoint below the margin one
# flavour faster. A cell moves at most once a round. The worst path to an endpoint changes as its
# cells move, and after three rounds the build of f3e5742 kept one endpoint at -6.2 ps on a
# path of RVT cells, so the rounds go on to eight.
for {set round 1} {$round <= 8} {incr round} {
  set paths [failing_paths max $setup_margin]
  if {![llength $paths]} {
    break
  }
  set cells [dict create]
  foreach path $paths {
    foreach pin [[$path path] pins] {
      set sta_inst [$pin instance]
      if {$sta_inst eq "NULL"} {
        continue
      }
      set inst [sta::sta_to_db_inst $sta_inst]
      if {$inst ne "NULL" && ![dict exists $kept $inst]} {
        dict set cells $inst 1
      }
    }
  }
  set swaps [undo_hold_breaks [swap_faster [dict keys $cells]]]
  lappend all_swaps {*}$swaps
  puts "eco_vt: setup round $round, [llength $paths] endpoints below $setup_margin ps, [llength $swaps] cells one flavour faster"
}

# Slew: the driver of each pin over the limit moves one flavour faster, flops included
for {set round 1} {$round <= 2} {incr round} {
  set drivers [dict create]
  foreach name [slew_pins] {
    set pin [sta::find_pin $name]
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    }
    if {$driver ne ""} {
      dict set drivers [sta::sta_to_db_inst [$driver instance]] 1
    }
  }
  if {![dict size $drivers]} {
    break
  }
  set swaps [undo_hold_breaks [swap_faster [dict keys $drivers]]]
  lappend all_swaps {*}$swaps
  puts "eco_vt: slew round $round, [dict size $drivers] drivers of pins over the limit, [llength $swaps] cells one flavour faster"
}

# Record the swaps by flavour (a cell swapped twice counts once for each move)
set moves [dict create]
foreach swap $all_swaps {
  lassign $swap inst master next
  set move "[regsub {.*_ASAP7_75t_} [$master getName] {}] to [regsub {.*_ASAP7_75t_} [$next getName] {}]"
  dict incr moves $move
}
puts "eco_vt: [llength $all_swaps] swaps: $moves"
set file [open $build/5_3_vt_swaps.txt w]
foreach swap $all_swaps {
  lassign $swap inst master next
  puts $file "[$inst getName] [$master getName] [$next getName]"
}
close $file

summary after
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $build/reports/5_3_vt_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $build/reports/5_3_vt_hold.rpt
file delete $build/5_3_vt.spef

# The swaps go onto the routed database in a session of their own (flow/eco_vt_apply.tcl): the
# extraction rewrites the wires that it reads, and a database written after it lost the routing's
# patches (195,611 rectangles in the DEF of the release run, 5 after the stage), which left 12 M2
# wires of the database out of the GDS (sign-off lvs, run of a8b84db)
puts "eco_vt: wrote [llength $all_swaps] swaps to 5_3_vt_swaps.txt"
