# Floorplan
source flow/load.tcl
suppress_message PPL 70

# Read the netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $::env(SYNTH_TOP)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take out the buffers that synthesis put in, as the stock flow does ahead of timing-driven
# placement: ABC buffers fanout without wires or placement, and the placement's repair buffers
# the nets again on their estimated wires. Buffers at a port stay, since the scan stage joins each
# chain's last flop to its scan_out buffer. The starting utilization counts the netlist from here.
# On release 1.1's netlist this took out 3,778 of 4,088 buffers (278.3 um2), and global placement
# ended at -592.9 ps and -24.3 ns of TNS at SS against -647.7 ps and -96.2 ns with them
# (runs/utilization.rst).
proc count_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr count [regexp {^BUFx} [[$inst getMaster] getName]]
  }
  return $count
}
set buffers_before [count_buffers]
set synthesis_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^BUFx} [[$inst getMaster] getName]]} {
    continue
  }
  if {[llength [[[$inst findITerm A] getNet] getBTerms]] || [llength [[[$inst findITerm Y] getNet] getBTerms]]} {
    continue
  }
  lappend synthesis_buffers [$inst getName]
}
# remove_buffers without an argument would take every buffer
if {[llength $synthesis_buffers]} {
  remove_buffers {*}$synthesis_buffers
}
set buffers_after [count_buffers]
puts "floorplan: [expr {$buffers_before - $buffers_after}] synthesis buffers removed, $buffers_after kept"

# Swap every flop for its scan twin. The scan enables join scan_en after global placement, because
# timing-driven placement rebuilds the parasitics of a net with every change to a cell on it, and a
# net on every flop made that take hours.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "floorplan: the netlist has no net scan_en"
}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    [$scan_flop findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
puts "floorplan: $swapped flops swapped for scan flops"

# Check that every flop scans and every clock gate has its test enable on scan_en
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    error "floorplan: [$inst getName] ($master_name) has no scan twin"
  }
  if {[string match ICG* $master_name] && [[$inst findITerm SE] getNet] ne $scan_enable} {
    error "floorplan: clock gate [$inst getName] has its SE pin off scan_en"
  }
}

# Keep the collar cells and the flops that drive them in RVT
collars_to_rvt

# Size the core from the cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.054
set row_height 0.27
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
} else {
  set core_area [expr {($cell_area + $macro_area) / $::env(UTILIZATION)}]
  set core_width [expr {sqrt($core_area * $::env(ASPECT))}]
  set core_height [expr {$core_width / $::env(ASPECT)}]
}

# Round the height to rows in multiples of eight, so that the edges of the core fall on the 48 nm
# grid of the macros' pins as well as on the rows, and keep the aspect in whole sites
set rows [expr {8 * round($core_height / $row_height / 8)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {round($core_height * $::env(ASPECT) / $site_width)}]
set core_width [expr {$sites * $site_width}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%d sites by %d rows), utilization %.1f%%" \
  $core_width $core_height $sites $rows [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]

# Leave a margin outside the core for the pins, so that the core's straps end short of them. The
# east and west margins are wider, so that the die keeps the core's aspect; both stay on the 48 nm
# grid and the east and west ones on the sites too.
set margin_y 2.16
set margin_x [expr {0.432 * ceil(($::env(ASPECT) * ($core_height + 2 * $margin_y) - $core_width) / 2 / 0.432 - 1e-6)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site asap7sc7p5t
source $::env(TRACKS_TCL)
puts [format "floorplan: die %.3f x %.3f um, aspect %.4f" $die_width $die_height [expr {$die_width / $die_height}]]

set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]

# Find the macros by master, ordered by the index in their names
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set data_macros [macros_of fakeregfile_128x64]
set hold_macros [macros_of fakeregfile_32x46]
set tag_macros [macros_of fakeram7_64x28]
if {[llength $data_macros] != 16 || [llength $hold_macros] != 4 || [llength $tag_macros] != 1} {
  error "floorplan: expected 16 data, 4 hold and 1 tag macro, found [llength $data_macros], [llength $hold_macros] and [llength $tag_macros]"
}

# Place the banks in two rows of four, each bank's macros facing across a channel.
# Bank b holds data macros 2b and 2b+1; banks 0 to 3 form the south row and 4 to 7 the north row.
set channel $::env(BANK_CHANNEL)
lassign [master_size fakeregfile_128x64] data_width data_height
set bank_pitch [expr {2 * $data_width + $channel}]
for {set bank 0} {$bank < 8} {incr bank} {
  set column [expr {$bank % 4}]
  set x [expr {$core_left + $column * $bank_pitch}]
  if {$bank < 4} {
    set y $core_bottom
  } else {
    set y [expr {$core_top - $data_height}]
  }
  set west [lindex $data_macros [expr {2 * $bank}]]
  set east [lindex $data_macros [expr {2 * $bank + 1}]]

  # put the low macro (samples 0 and 1) on the west side
  if {[string match *high* $west] && [string match *low* $east]} {
    lassign [list $east $west] west east
  }
  place_macro -macro_name $west -location [list $x $y] -orientation MY
  place_macro -macro_name $east -location [list [expr {$x + $data_width + $channel}] $y] -orientation R0
}
set band_right [expr {$core_left + 4 * $bank_pitch}]

# Place the hold macros in the east strip as two facing pairs, one above the other, and the tag macro below them
lassign [master_size fakeregfile_32x46] hold_width hold_height
lassign [master_size fakeram7_64x28] tag_width tag_height
set hold_block_width [expr {2 * $hold_width + $channel}]
set hold_left [expr {$band_right + ($core_right - $band_right - $hold_block_width) / 2}]
set hold_bottom [expr {($core_bottom + $core_top) / 2 - $hold_height}]
for {set pair 0} {$pair < 2} {incr pair} {
  set y [expr {$hold_bottom + $pair * $hold_height}]
  place_macro -macro_name [lindex $hold_macros [expr {2 * $pair}]] -location [list $hold_left $y] -orientation MY
  place_macro -macro_name [lindex $hold_macros [expr {2 * $pair + 1}]] \
    -location [list [expr {$hold_left + $hold_width + $channel}] $y] -orientation R0
}
set tag_left [expr {$hold_left + ($hold_block_width - $tag_width) / 2}]
# The tag macro stands TAG_GAP below the hold macros. With a bank channel's 14 um there, the cells
# of the hold channel's mouth crowded the gap, and global routing took the H-tree's net to the east
# quadrant round the tag macro, 27.9 ps late; 24 um removed the detour on the trial t11c.
set tag_bottom [expr {$hold_bottom - $::env(TAG_GAP) - $tag_height}]
place_macro -macro_name [lindex $tag_macros 0] -location [list $tag_left $tag_bottom] -orientation R0

foreach name [concat $data_macros $hold_macros $tag_macros] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts [format "floorplan: macro %-48s %-18s at %8.3f %8.3f %s" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}

# Place the pins of one edge in the given order, spread evenly between two points on the edge
proc place_edge_pins {names edge layer from to} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die_right [expr {double([$die xMax]) / $dbu}]
  set die_top [expr {double([$die yMax]) / $dbu}]

  # tracks of M4 and M5 start at 12 nm with a 48 nm pitch
  set pitch 0.048
  set offset 0.012
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    set along [expr {$offset + $pitch * round(($from + $index * $step - $offset) / $pitch)}]
    switch $edge {
      north { set location [list $along $die_top]; set size {0.024 0.4} }
      south { set location [list $along 0]; set size {0.024 0.4} }
      east { set location [list $die_right $along]; set size {0.4 0.024} }
      west { set location [list 0 $along]; set size {0.4 0.024} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts "floorplan: $count pins on the $edge edge, [lindex $names 0] to [lindex $names end]"
}

# Expand a port pattern into bit names, lowest bit first
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      lappend bits [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# Quad and order links on the east edge, north to south
set east_pins [ports_of {quad_valid quad_ready quad_data[*] order_valid order_ready order_data[*]}]
place_edge_pins [lreverse $east_pins] east M4 [expr {$core_bottom + 10}] [expr {$core_top - 10}]

# L2 link on the north edge, over the north row of banks and the band
set north_pins [ports_of {l2_req_valid l2_req_ready l2_req_write l2_req_addr[*] l2_req_data[*] l2_rsp_valid l2_rsp_ready l2_rsp_data[*]}]
place_edge_pins $north_pins north M5 [expr {$core_left + 2}] [expr {$band_right + 10}]

# Ring and test pins on the south edge, east of the south row of banks
set south_pins [ports_of {ring_clk ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*] scan_en test_mode scan_in[*] scan_out[*]}]
place_edge_pins $south_pins south M5 [expr {$band_right + 2}] [expr {$band_right + 30}]

# Core clock and reset at the southwest corner, on the west edge just above the south row of banks
place_edge_pins {clk rst_n} west M4 [expr {$core_bottom + $data_height + 2}] [expr {$core_bottom + $data_height + 4}]

# Every port must have been placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place on the edge"
  }
}

# Cut the rows around the macros and add taps
set halo $::env(MACRO_HALO)
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

write_stage 2_1_floorplan
