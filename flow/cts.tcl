# Clock tree
source flow/load.tcl
read_stage 3_place
set_parasitics
read_constraints $::env(SDC_FLOW)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5, whose resistance is a third of the platform's clock estimate
set_wire_rc -clock -layer M5

# Make the clock gates SLVT, like the clock buffers. With LVT the tree came to 454 ps at SS on
# placement estimates and 488 ps routed, against 350 ps; SLVT took 78 ps off the estimate and halved
# the skew.
set gates 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regsub {^(ICG.*)_ASAP7_75t_R$} $master_name {\1_ASAP7_75t_SL} fast_name]} {
    $inst swapMaster [$db findMaster $fast_name]
    incr gates
  }
}
puts "cts: $gates clock gates set to SLVT"

# Take the SRAM clock pins off the clock nets. The tree builder would put them on a tree of their
# own, clocked well before the flops; they hang on the register tree after it is built.
set sram_groups [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {g_bank\\?\[([0-9]+)\\?\]} $name -> bank]} {
    set group "bank_$bank"
  } elseif {[regexp {g_macro\\?\[([0-9]+)\\?\]} $name -> index]} {
    set group "hold_[expr {$index / 2}]"
  } else {
    set group "tag"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      if {[$iterm getNet] ne [$block findNet clk]} {
        error "cts: [$name]/[[$iterm getMTerm] getName] is not on clk"
      }
      dict lappend sram_groups $group $iterm
      disconnect_pin clk [get_pins "$name/[[$iterm getMTerm] getName]"]
    }
  }
}
puts "cts: [llength [concat {*}[dict values $sram_groups]]] SRAM clock pins in [dict size $sram_groups] groups taken off clk"

# Build the tree in SLVT buffers, with sink clusters and levels balanced across the clock gates
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_args {-sink_clustering_enable -balance_levels}
if {[info exists ::env(CTS_ARGS)]} {
  set cts_args $::env(CTS_ARGS)
}
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list $clock_buffers \
  -repair_clock_nets \
  {*}$cts_args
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
detailed_placement

# Hang each group's SRAM clock pins on a buffer of its own, beside the leaf buffer of the group's
# capture flops and driven from the same net, so that the SRAMs are clocked a little ahead of the
# collar flops
set sram_buffers {}
dict for {group iterms} $sram_groups {
  set capture_flop ""
  set nets {}
  foreach iterm [[[lindex $iterms 0] getInst] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }

  # look through one inverter or buffer, where synthesis put the flop's inversion
  for {set depth 0} {$depth < 2 && $capture_flop eq ""} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach load [$net getITerms] {
        set master_name [[[$load getInst] getMaster] getName]
        if {[string match SDFH* $master_name] && [[$load getMTerm] getName] eq "D"} {
          set capture_flop [$load getInst]
          break
        }
        if {[regexp {^(INV|BUF)} $master_name] && [$load isInputSignal]} {
          set output [[$load getInst] findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next_nets [$output getNet]
          }
        }
      }
      if {$capture_flop ne ""} {
        break
      }
    }
    set nets $next_nets
  }
  if {$capture_flop eq ""} {
    error "cts: no capture flop found for group $group"
  }
  # take the clock two buffers above the capture flops. Three reached the tree's upper levels,
  # whose added load made every flop 36 ps later.
  set parent_net [[$capture_flop findITerm CLK] getNet]
  for {set level 0} {$level < 2} {incr level} {
    set leaf_buffer [$parent_net getFirstOutput]
    set leaf_input [[$leaf_buffer getInst] findITerm A]
    if {$leaf_input eq "NULL"} {
      set leaf_input [[$leaf_buffer getInst] findITerm CLK]
    }
    set parent_net [$leaf_input getNet]
  }
  make_instance clock_sram_$group BUFx24_ASAP7_75t_SL
  odb::dbNet_create $block clock_sram_${group}_net
  connect_pin [$parent_net getName] clock_sram_$group/A
  connect_pin clock_sram_${group}_net clock_sram_$group/Y
  set buffer [$block findInst clock_sram_$group]
  [$block findNet clock_sram_${group}_net] setSigType CLOCK

  # place the buffer at the middle of its SRAM clock pins
  set x 0
  set y 0
  foreach iterm $iterms {
    connect_pin clock_sram_${group}_net "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  lappend sram_buffers $buffer
  puts "cts: group $group, [llength $iterms] SRAM clock pins on [$buffer getName], driven from [$parent_net getName]"
}
detailed_placement
global_connect

write_stage 4_0_tree
