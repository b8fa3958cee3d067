# Scan stitching
source flow/load.tcl
read_stage 3_1_global

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16

# Follow a clock pin back through clock gates and buffers to its clock port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

source flow/hilbert.tcl

# Collect the scan flops with their clock domain and place on the curve
set core [$block getCoreArea]
set order 10
set scale [expr {double(max([$core dx], [$core dy])) / (1 << $order)}]
set flops {}
set domain_count(clk) 0
set domain_count(ring_clk) 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni {clk ring_clk}} {
    error "scan: [$inst getName] has no clock from clk or ring_clk"
  }
  incr domain_count($root)
  lassign [$inst getLocation] x y
  set cell_x [expr {min((1 << $order) - 1, int(($x - [$core xMin]) / $scale))}]
  set cell_y [expr {min((1 << $order) - 1, int(($y - [$core yMin]) / $scale))}]
  lappend flops [list [hilbert_index $order $cell_x $cell_y] $inst $root]
}
puts "scan: $domain_count(clk) core flops and $domain_count(ring_clk) ring flops"
set flops [lsort -integer -index 0 $flops]

# Keep the ring flops together, where the first of them falls on the curve, so that the chains
# cross between the clocks only twice
set ordered {}
set ring_flops {}
set ring_position -1
foreach flop $flops {
  if {[lindex $flop 2] eq "ring_clk"} {
    if {$ring_position < 0} {
      set ring_position [llength $ordered]
    }
    lappend ring_flops $flop
  } else {
    lappend ordered $flop
  }
}
set ordered [linsert $ordered $ring_position {*}$ring_flops]

# Put each synchronizer's second stage right after its first stage, so that the first stage's
# output feeds that flop alone, and keep the pair in one chain
set position_of {}
set index 0
foreach flop $ordered {
  dict set position_of [[lindex $flop 1] getName] $index
  incr index
}
set pairs {}
foreach flop $ordered {
  set name [[lindex $flop 1] getName]
  if {[regexp {^(.*)\.first_stage(.*)$} $name -> prefix suffix]} {
    set second ""
    dict for {other position} $position_of {
      if {[string match "$prefix.data_out*" $other]} {
        set second $other
      }
    }
    if {$second eq ""} {
      error "scan: no second stage found for synchronizer $name"
    }
    dict set pairs $name $second
  }
}
set pair_seconds [dict values $pairs]
set units {}
foreach flop $ordered {
  set name [[lindex $flop 1] getName]
  if {$name in $pair_seconds} {
    continue
  }
  if {[dict exists $pairs $name]} {
    set second [lindex $ordered [dict get $position_of [dict get $pairs $name]]]
    lappend units [list $flop $second]
  } else {
    lappend units [list $flop]
  }
}
puts "scan: [dict size $pairs] synchronizers kept as pairs"

# Cut the order into chains of equal length, whole units at a time
set total [llength $ordered]
set chains {}
set chain {}
set done 0
foreach unit $units {
  set target [expr {round(double($total) * ([llength $chains] + 1) / $chain_count)}]
  if {[llength $chains] < $chain_count - 1 && $done + [llength $unit] / 2.0 > $target} {
    lappend chains $chain
    set chain {}
  }
  lappend chain {*}$unit
  incr done [llength $unit]
}
lappend chains $chain
if {[llength $chains] != $chain_count} {
  error "scan: cut [llength $chains] chains, expected $chain_count"
}

# Make a lockup latch after a flop, on the flop's own clock: the latch is open while that clock is
# low, so the next flop in the other domain takes the data half a period late
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set latch_count 0
proc lockup_latch {flop} {
  set name "scan_lockup_$::latch_count"
  incr ::latch_count
  set latch [odb::dbInst_create $::block $::latch_master $name]
  lassign [$flop getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  set net [odb::dbNet_create $::block "${name}_q"]
  [$latch findITerm Q] connect $net
  [$latch findITerm D] connect [[$flop findITerm QN] getNet]
  return $net
}

# Give a flop's output a net, for flops whose output the logic does not read
proc output_net {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$flop getName]_scan_out"]
    [$flop findITerm QN] connect $net
  }
  return $net
}

# Stitch each chain from its scan_in port to its scan_out port
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  set scan_in [$block findNet "scan_in\[$index\]"]
  if {$scan_in eq "NULL"} {
    error "scan: no net scan_in\[$index\]"
  }
  set previous_net $scan_in
  set previous_flop ""
  set previous_root ""
  foreach flop $chain {
    lassign $flop key inst root
    if {$previous_flop ne "" && $root ne $previous_root} {
      set previous_net [lockup_latch $previous_flop]
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $inst]
    set previous_flop $inst
    set previous_root $root
  }

  # the port's buffer took a tied-off value until now
  set port_net [$block findNet "scan_out\[$index\]"]
  set port_driver [$port_net getFirstOutput]
  if {$port_driver eq "NULL" || ![string match BUF* [[[$port_driver getInst] getMaster] getName]]} {
    error "scan: scan_out\[$index\] has no buffer to take the chain"
  }
  set old_net [[[$port_driver getInst] findITerm A] getNet]
  [[$port_driver getInst] findITerm A] connect $previous_net
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set tie [[$old_net getFirstOutput] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old_net
  }
  lappend lengths [llength $chain]
  puts "scan: chain $index of [llength $chain] flops, [[lindex $chain 0 1] getName] to [[lindex $chain end 1] getName]"
}

# Remove the tie cells that no port needs any more
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set output [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "scan: %d chains of %d to %d flops (spread %.2f%%), %d lockup latches" \
  $chain_count $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] $latch_count]

# Buffer the scan enable and the test mode as trees of their own. Left to repair, whose constant
# nets under case analysis it passes by, the third pass's scan enable reached the split clock gates
# at 597 ps of slew and an inverted test mode net at 749 ps.
source flow/clusters.tcl
lassign [buffer_tree [$block findNet scan_en] 24 BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R scan_enable_tree] buffers levels
puts "scan: scan_en buffered by $buffers cells in $levels levels"
set test_mode [$block findNet test_mode]
set test_nets [list $test_mode]
foreach iterm [$test_mode getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
    lappend test_nets [[$inst findITerm Y] getNet]
  }
}
foreach net $test_nets {
  set pins [llength [$net getITerms]]
  lassign [buffer_tree $net 6 BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R test_mode_tree_[lsearch $test_nets $net]] buffers levels
  puts "scan: [$net getName] ($pins pins) buffered by $buffers cells in $levels levels"
}

# The lockup latches are legalized with the rest in the placement stage
global_connect
write_stage 3_2_scan
write_verilog $build/3_2_scan.v
