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

# Make the clock gates LVT, like the clock buffers
set gates 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regsub {^(ICG.*)_ASAP7_75t_R$} $master_name {\1_ASAP7_75t_L} lvt_name]} {
    $inst swapMaster [$db findMaster $lvt_name]
    incr gates
  }
}
puts "cts: $gates clock gates set to LVT"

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

# Build the tree in LVT buffers, with sink clusters and levels balanced across the clock gates
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets
estimate_parasitics -placement

# Buffer the clock port beside its pin, so that the port's driver sees one small input rather than
# the root buffers and the wire to them
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_buffer_x [expr {double([$clock_pin xMax]) / $dbu + 4.0}]
set port_buffer_y [expr {double([$clock_pin yMin]) / $dbu}]
insert_buffer -net clk -buffer_cell BUFx12f_ASAP7_75t_L -location [list $port_buffer_x $port_buffer_y] \
  -buffer_name clock_port_buffer -net_name clock_port
set port_loads [[$block findNet clk] getITerms]
if {[llength $port_loads] != 1} {
  error "cts: the clock port drives [llength $port_loads] pins after its buffer"
}
puts "cts: clock port buffered by [[[lindex $port_loads 0] getInst] getName]"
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
  # take the clock two buffers above the capture flops, so that the SRAMs' own buffer leaves them
  # one stage ahead
  set parent_net [[$capture_flop findITerm CLK] getNet]
  for {set level 0} {$level < 2} {incr level} {
    set leaf_buffer [$parent_net getFirstOutput]
    set leaf_input [[$leaf_buffer getInst] findITerm A]
    if {$leaf_input eq "NULL"} {
      set leaf_input [[$leaf_buffer getInst] findITerm CLK]
    }
    set parent_net [$leaf_input getNet]
  }
  make_instance clock_sram_$group BUFx24_ASAP7_75t_L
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
