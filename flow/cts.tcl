# Clock tree
source flow/load.tcl
read_stage 3_place
set_parasitics
read_constraints $::env(SDC_FLOW)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]


# Make the clock gates SLVT, like the clock buffers. With LVT the tree came to 454 ps at SS on
# placement estimates and 488 ps routed, against 350 ps; SLVT took 78 ps off the estimate and halved
# the skew. Each gate drives the root buffer of its own branch, which ICGx1 did in 30 to 38 ps and
# ICGx4 does in about 20 ps.
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
    incr gates
  }
}
puts "cts: $gates clock gates set to ICGx4 SLVT"

# Take the SRAM clock pins off the clock nets. The tree builder would put them on a tree of their
# own, clocked well before the flops; each macro's pins hang on the register tree after it is built.
set sram_groups [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {g_bank\\?\[([0-9]+)\\?\].*u_(low|high)\.} $name -> bank half]} {
    set group "bank_${bank}_$half"
  } elseif {[regexp {g_macro\\?\[([0-9]+)\\?\]} $name -> index]} {
    set group "hold_$index"
  } else {
    set group "tag"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      if {[$iterm getNet] ne [$block findNet clk]} {
        error "cts: $name/[[$iterm getMTerm] getName] is not on clk"
      }
      dict lappend sram_groups $group $iterm
      disconnect_pin clk [get_pins "$name/[[$iterm getMTerm] getName]"]
    }
  }
}
puts "cts: [llength [concat {*}[dict values $sram_groups]]] SRAM clock pins in [dict size $sram_groups] groups taken off clk"

source flow/clusters.tcl

# Split every clock gate with more than 16 sinks, or with sinks spread over more than 40 um (half
# the box's perimeter), into copies that each drive one placement cluster from its middle. The tree
# builder gave the large gates three levels of buffers and balanced every other branch against
# them. Clusters of 32 left 40 routed gated leaves at 103.7 ps of clock-pin slew at TT, against
# 60 ps, and lane gates of a few flops spread over the lane came 60 ps after the other flops. The
# copies share the clock, enable and test enable nets of the original, which keeps the cluster
# nearest to it.
set clone_limit 16
set clone_span 40.0
set clone_size 16
set split_gates 0
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {[llength $sinks] <= $clone_limit && ($span <= $clone_span || [llength $sinks] < 2)} {
    continue
  }

  # find each cluster's middle and the one nearest the gate. Halved by count alone, a cluster of
  # 16 could still span 100 um: on main's routed trial (p8) the scoreboard's entry gates drove
  # 16 flops over 78 to 112 um at up to 222 ps of clock-pin slew at TT.
  set clusters [split_sinks_span $sinks $clone_size [expr {$clone_span * $dbu}]]
  if {[llength $clusters] < 2} {
    continue
  }
  set middles {}
  foreach cluster $clusters {
    set x 0
    set y 0
    foreach sink $cluster {
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    lappend middles [list [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]]
  }
  lassign [$gate getLocation] gate_x gate_y
  set kept 0
  set nearest inf
  for {set index 0} {$index < [llength $middles]} {incr index} {
    lassign [lindex $middles $index] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set kept $index
    }
  }

  # copy the gate for every other cluster and move the cluster's sinks to the copy
  set gate_name [$gate getName]
  set copy 0
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    set target $gate
    if {$index != $kept} {
      incr copy
      set target [odb::dbInst_create $block [$gate getMaster] ${gate_name}_clone_$copy]
      foreach pin {CLK ENA SE} {
        [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block [$gated_net getName]_clone_$copy]
      $copy_net setSigType CLOCK
      [$target findITerm GCLK] connect $copy_net
      foreach sink [lindex $clusters $index] {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $copy_net
      }
      incr clones
    }
    lassign [lindex $middles $index] x y
    $target setLocation [expr {int($x)}] [expr {int($y)}]
    $target setPlacementStatus PLACED
  }
  incr split_gates
  puts "cts: $gate_name, [llength $sinks] sinks split over [llength $clusters] gates"
}
puts "cts: $split_gates clock gates split, $clones copies added"
detailed_placement

# Take the clock gates' loads off their outputs while the tree is built. The tree builder then
# clocks each gate like a flop, and its 16 sinks hang on the gate itself. With the loads in place it
# built two buffer levels below every gate, clocked the gates up to 125 ps before the flops that
# launch their enables (gating checks at -345.6 ps on the fourth pass's trial) and padded the free
# registers' branch with delay buffers to match.
set gated_loads [dict create]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  dict set gated_loads [$gate getName] [list $gated_net $loads]
}
puts "cts: loads of [dict size $gated_loads] clock gates taken off while the tree is built"

# Build the tree in SLVT buffers, with sink clusters and levels balanced across the clock gates.
# The tree builder clocks the gates on a tree of their own, four to a leaf within 30 um, and the
# registers twelve to a leaf within 35 um. Eight gates within 67 um left leaves of 91 ps at SS, and
# 30 registers to a leaf put the latest flop at 506 ps.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_args {-sink_clustering_enable -balance_levels -macro_clustering_size 4 -macro_clustering_max_diameter 30
  -sink_clustering_max_diameter 35 -sink_clustering_size 12}
if {[info exists ::env(CTS_ARGS)]} {
  set cts_args $::env(CTS_ARGS)
}
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list $clock_buffers \
  -repair_clock_nets \
  {*}$cts_args

# Hang the gates' loads back on the gates
dict for {name entry} $gated_loads {
  lassign $entry gated_net loads
  foreach iterm $loads {
    $iterm connect $gated_net
  }
}

# Move each buffer below the roots to the middle of its loads where that brings its farthest load
# over 20 um nearer. The tree builder left the level-4 buffer of the north-west quarter 35 to
# 83 um from its ten leaf buffers, beside the macros that cover its place in the tree, and those
# leaves came 30 to 40 ps after the others at SS.
proc farthest_load {net x y} {
  set farthest 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] load_x load_y
      set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y))}]
    }
  }
  return $farthest
}
set moved_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [[[$inst findITerm A] getNet] getName] eq "clk"} {
    continue
  }
  set output_net [[$inst findITerm Y] getNet]
  if {$output_net eq "NULL"} {
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
      incr count
    }
  }
  if {!$count} {
    continue
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  lassign [$inst getLocation] buffer_x buffer_y
  set before [farthest_load $output_net $buffer_x $buffer_y]
  set after [farthest_load $output_net $x $y]
  if {$before - $after > 20 * $dbu} {
    puts [format "cts: %s moved from (%.1f, %.1f) to the middle of its %d loads at (%.1f, %.1f), farthest load %.1f um, was %.1f um" \
      [$inst getName] [expr {double($buffer_x) / $dbu}] [expr {double($buffer_y) / $dbu}] $count \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($after) / $dbu}] [expr {double($before) / $dbu}]]
    $inst setLocation $x $y
    incr moved_buffers
  }
}
puts "cts: $moved_buffers tree buffers moved to the middle of their loads"

estimate_parasitics -placement

# Buffer the clock port beside its pin, so that the port's driver sees one small input rather than
# the root buffers and the wire to them
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_buffer_x [expr {double([$clock_pin xMax]) / $dbu + 4.0}]
set port_buffer_y [expr {double([$clock_pin yMin]) / $dbu}]
insert_buffer -net clk -buffer_cell BUFx12f_ASAP7_75t_SL -location [list $port_buffer_x $port_buffer_y] \
  -buffer_name clock_port_buffer -net_name clock_port
set port_loads [[$block findNet clk] getITerms]
if {[llength $port_loads] != 1} {
  error "cts: the clock port drives [llength $port_loads] pins after its buffer"
}
set port_buffer [[lindex $port_loads 0] getInst]
puts "cts: clock port buffered by [$port_buffer getName]"

# Repeat the trunk from the port buffer to the tree's roots about every 70 um, along the die's
# width first and then up. A repeater every 40 um made the tree 20 ps slower.
set trunk_net [[$port_buffer findITerm Y] getNet]
set roots [$trunk_net getITerms]
set root_x 0
set root_y 0
set root_count 0
foreach iterm $roots {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    set root_x [expr {$root_x + $x}]
    set root_y [expr {$root_y + $y}]
    incr root_count
  }
}
set root_x [expr {double($root_x) / $root_count / $dbu}]
set root_y [expr {double($root_y) / $root_count / $dbu}]
lassign [$port_buffer getLocation] start_x start_y
set start_x [expr {double($start_x) / $dbu}]
set start_y [expr {double($start_y) / $dbu}]
set run_x [expr {abs($root_x - $start_x)}]
set run_y [expr {abs($root_y - $start_y)}]
set trunk_length [expr {$run_x + $run_y}]
set repeaters [expr {int($trunk_length / 70.0)}]
for {set index $repeaters} {$index >= 1} {incr index -1} {
  set along [expr {$trunk_length * $index / ($repeaters + 1)}]
  if {$along <= $run_x} {
    set x [expr {$start_x + ($root_x > $start_x ? $along : -$along)}]
    set y $start_y
  } else {
    set x $root_x
    set y [expr {$start_y + ($root_y > $start_y ? 1 : -1) * ($along - $run_x)}]
  }
  insert_buffer -net [$trunk_net getName] -buffer_cell BUFx16f_ASAP7_75t_SL -location [list $x $y] \
    -buffer_name clock_trunk_$index -net_name clock_trunk_$index
}
puts [format "cts: trunk of %.1f um from the port buffer to %d roots at (%.1f, %.1f), %d repeaters" \
  $trunk_length $root_count $root_x $root_y $repeaters]

# Make every buffer between the port and the tree's roots a BUFx16f SLVT. The tree builder's repair
# leaves an LVT BUFx10 ahead of the two roots, 60 um from them.
set trunk_swaps 0
for {set net [[$port_buffer findITerm Y] getNet]} {$net ne "NULL"} {} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    break
  }
  set buffer [lindex $loads 0]
  if {[[$buffer getMaster] getName] ne "BUFx16f_ASAP7_75t_SL"} {
    $buffer swapMaster [$db findMaster BUFx16f_ASAP7_75t_SL]
    incr trunk_swaps
  }
  set net [[$buffer findITerm Y] getNet]
}
puts "cts: $trunk_swaps trunk buffers made BUFx16f SLVT"
detailed_placement

# Rising clock arrival at a pin, in ps
proc clock_arrival {inst_name pin_name} {
  set pin [get_pins "$inst_name/$pin_name"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "cts: $inst_name/$pin_name has no clock arrival"
  }
  return [expr {[$path arrival] * 1e12}]
}

# Move each gate one level up the tree where that brings its flops nearer the mean arrival of the
# free-running flops. Clocked like a flop, a gate adds its own delay to its flops' arrival, and the
# leaf buffer above it takes about as much.
# Mean clock arrival of the free-running flops and of a gate's flops, in ps
proc free_flop_mean {} {
  set total 0.0
  set count 0
  set stack [list [[ord::get_db_block] findNet clk]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend stack [[$inst findITerm Y] getNet]
      } elseif {[string match SDFH* $master_name]} {
        set total [expr {$total + [clock_arrival [$inst getName] CLK]}]
        incr count
      }
    }
  }
  return [expr {$total / $count}]
}
proc gated_mean {loads} {
  set total 0.0
  foreach iterm $loads {
    set total [expr {$total + [clock_arrival [[$iterm getInst] getName] [[$iterm getMTerm] getName]]}]
  }
  return [expr {$total / [llength $loads]}]
}
estimate_parasitics -placement
report_worst_slack -max
set free_mean [free_flop_mean]
set gate_moves {}
set gate_move_reach 25.0
dict for {name entry} $gated_loads {
  lassign $entry gated_net loads
  set gate [$block findInst $name]
  set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || ![llength $loads]} {
    continue
  }
  set leaf [$driver getInst]
  set gated_mean [gated_mean $loads]
  set leaf_delay [expr {[clock_arrival [$leaf getName] Y] - [clock_arrival [$leaf getName] A]}]
  # stay within reach of the upper buffer: gates hung 40 to 80 um from a level-4 buffer left it
  # 13 to 23 sinks over 60 to 90 um and up to 126 ps of clock-pin slew at TT on p8
  set upper_driver [[[$leaf findITerm A] getNet] getFirstOutput]
  if {$upper_driver eq "NULL"} {
    continue
  }
  lassign [[$upper_driver getInst] getLocation] upper_x upper_y
  lassign [$gate getLocation] gate_x gate_y
  if {abs($upper_x - $gate_x) + abs($upper_y - $gate_y) > $gate_move_reach * $dbu} {
    continue
  }
  if {abs($gated_mean - $leaf_delay - $free_mean) < abs($gated_mean - $free_mean)} {
    lappend gate_moves [list $gate [[$leaf findITerm A] getNet]]
  }
}
foreach move $gate_moves {
  lassign $move gate upper_net
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $upper_net
}

# Remove the buffers left without loads
set removed_buffers 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output_net [[$inst findITerm Y] getNet]
    if {$output_net eq "NULL" || [$output_net getSigType] ne "CLOCK"} {
      continue
    }
    if {[llength [$output_net getITerms]] == 1 && [llength [$output_net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      incr removed_buffers
      set changed 1
    }
  }
}
puts [format "cts: free flops at %.1f ps on average, %d of %d gates moved up a level, %d buffers left without loads removed" \
  $free_mean [llength $gate_moves] [dict size $gated_loads] $removed_buffers]

# Split each tree buffer whose loads see over 60 ps of clock slew at SS into two copies, each at the
# middle of the loads on its side, and repeat for the buffers above, which each split gives one load
# more. A level-4 buffer of 15 leaves and 5 gates read 92 ps of slew on the estimate and 180 ps once
# routed, and its flops came 37 ps after the rest. Split once, the copies took the slew of a
# level-2 net from 45 to 94 ps. The root and level-1 buffers stay whole: their nets span half the
# core, and a level-1 copy placed between its loads was reached by a wire of 64 ps once routed.
set split_slew 60.0
set split_count 0
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  report_worst_slack -max
  set splits {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]
        || [regexp {^clkbuf_(0|1|regs_0)_} [$inst getName]]} {
      continue
    }
    set output_net [[$inst findITerm Y] getNet]
    if {$output_net eq "NULL"} {
      continue
    }
    set loads {}
    set worst_slew 0.0
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
      }
    }
    if {[llength $loads] >= 3 && $worst_slew > $split_slew} {
      lappend splits [list $inst $loads $worst_slew]
    }
  }
  foreach split $splits {
    lassign $split inst loads worst_slew
    set places {}
    foreach iterm $loads {
      lappend places [list $iterm {*}[[$iterm getInst] getLocation]]
    }
    set xs [lmap place $places {lindex $place 1}]
    set ys [lmap place $places {lindex $place 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set places [lsort -integer -index $axis $places]
    set half [expr {[llength $places] / 2}]
    set name [$inst getName]
    set copy_name ${name}_split
    if {[$block findInst $copy_name] ne "NULL"} {
      set copy_name ${name}_split$pass
    }
    set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    set copy_net_name [[[$inst findITerm Y] getNet] getName]_split
    if {[$block findNet $copy_net_name] ne "NULL"} {
      set copy_net_name ${copy_net_name}$pass
    }
    set copy_net [odb::dbNet_create $block $copy_net_name]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    foreach place [lrange $places $half end] {
      [lindex $place 0] disconnect
      [lindex $place 0] connect $copy_net
    }
    foreach buffer [list $inst $copy] side [list [lrange $places 0 $half-1] [lrange $places $half end]] {
      set x [expr {[tcl::mathop::+ {*}[lmap place $side {lindex $place 1}]] / [llength $side]}]
      set y [expr {[tcl::mathop::+ {*}[lmap place $side {lindex $place 2}]] / [llength $side]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    puts [format "cts: %s split, %d loads at up to %.1f ps of slew" $name [llength $loads] $worst_slew]
  }
  incr split_count [llength $splits]
  if {![llength $splits]} {
    break
  }
  detailed_placement
}
puts "cts: $split_count tree buffers split"
detailed_placement

# Delay each gate whose flops come over 12 ps before the free flops' mean with SLVT buffers beside
# its clock pin, one for about every 16 ps, and correct the count once by the measured delay. On the
# new scoreboard's placement 362 gated flops came at 300 to 320 ps at SS, against a mean of 340 ps.
set gate_delays 0
set delay_names 0
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  report_worst_slack -max
  set free_mean [free_flop_mean]
  set changes {}
  dict for {name entry} $gated_loads {
    lassign $entry gated_net loads
    if {![llength $loads]} {
      continue
    }
    set early [expr {$free_mean - [gated_mean $loads]}]
    if {$early > 12.0 || ($round == 2 && $early < -12.0)} {
      lappend changes [list [$block findInst $name] $early]
    }
  }
  foreach change $changes {
    lassign $change gate early
    set pin [$gate findITerm CLK]
    set driver [[[$pin getNet] getFirstOutput] getInst]
    if {$early < 0} {

      # take off one delay buffer that overshot
      if {[string match clock_gate_delay_* [$driver getName]]} {
        set input_net [[$driver findITerm A] getNet]
        set output_net [$pin getNet]
        $pin disconnect
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $output_net
        $pin connect $input_net
        incr gate_delays -1
      }
      continue
    }
    set count [expr {min(3, max(1, int(round($early / 16.0))))}]
    lassign [$gate getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set name clock_gate_delay_[incr delay_names]
      set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_SL] $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$pin getNet]
      $pin disconnect
      [$buffer findITerm Y] connect $net
      $pin connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr gate_delays
    }
  }
  puts [format "cts: round %d, free flops at %.1f ps on average, %d gates changed, %d gate delay buffers" \
    $round $free_mean [llength $changes] $gate_delays]
}
detailed_placement

# Remove delay buffers from the branches that they push past the latest sink without one. The tree
# builder balances the mean arrival of each gate's branch on its own timing, which left the latest
# padded sink 20 ps past that sink. On the latest sink's path the buffer nearest the sink goes first,
# and only where every sink below it stays within 60 ps of the latest.
set skew_target 60.0
set trimmed 0
while {1} {
  estimate_parasitics -placement
  report_worst_slack -max
  set free_latest 0
  set latest 0
  set below [dict create]
  set stack [list [list [$block findNet clk] {}]]
  while {[llength $stack]} {
    lassign [lindex $stack end] net delays
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          set path_delays $delays
          if {[string match delaybuf* [$inst getName]]} {
            lappend path_delays [$inst getName]
          }
          lappend stack [list [$output getNet] $path_delays]
        }
        continue
      }
      if {![regexp {^(SDFH|DLL|DHL|DFF)} [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
        continue
      }
      set time [clock_arrival [$inst getName] [[$iterm getMTerm] getName]]
      if {![llength $delays]} {
        set free_latest [expr {max($free_latest, $time)}]
      }
      if {$time > $latest} {
        set latest $time
        set latest_delays $delays
      }
      foreach name $delays {
        if {![dict exists $below $name] || $time < [dict get $below $name]} {
          dict set below $name $time
        }
      }
    }
  }
  if {$latest <= $free_latest} {
    break
  }
  set removed ""
  foreach name [lreverse $latest_delays] {
    set delay [expr {[clock_arrival $name Y] - [clock_arrival $name A]}]
    if {[dict get $below $name] - $delay >= $latest - $skew_target} {
      set removed $name
      break
    }
  }
  if {$removed eq ""} {
    break
  }

  # join the buffer's loads to its input net
  set inst [$block findInst $removed]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr trimmed
  puts [format "cts: latest sink at %.1f ps, latest without a delay buffer at %.1f ps, %s removed" \
    $latest $free_latest $removed]
}
puts [format "cts: %d delay buffers removed, latest sink at %.1f ps" $trimmed $latest]

# Give each macro's clock pins a buffer of its own at the pins' middle. One buffer for a bank's four
# pins (100 fF) took 46 ps; one per macro takes about 38 ps.
dict for {group iterms} $sram_groups {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  make_instance clock_sram_$group BUFx24_ASAP7_75t_SL
  odb::dbNet_create $block clock_sram_${group}_net
  connect_pin clock_sram_${group}_net clock_sram_$group/Y
  [$block findNet clock_sram_${group}_net] setSigType CLOCK
  foreach iterm $iterms {
    connect_pin clock_sram_${group}_net "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set buffer [$block findInst clock_sram_$group]
  $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
}

# Hang each buffer on a tap of the free-running tree chosen for the macro's launch flops. The
# third pass hung them one level above the register tree's leaves, and the fourth pass's trial
# clocked its collar flops, behind the split write gates' shallower branches, up to 74 ps before
# their macro (FF), which no hold buffer may mend.
source flow/sram_clock.tcl
global_connect

# Stitch the chains again now that the leaves are known, so that neighbours on a chain share a
# clock leaf and their links need no hold buffers. Stitched in placement order before the tree,
# the third pass's chains took 3,451 hold buffers on links from flop to scan input.
source flow/hilbert.tcl
source flow/restitch.tcl

write_stage 4_0_tree
