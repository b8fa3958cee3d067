# Placement repair and legalization
source flow/load.tcl
read_stage 3_2_scan
set_parasitics
read_constraints $::env(SDC_FLOW)

# Keep repair off the nets between every SRAM pin and its flop, where a buffer would be a second
# cell on the pin's path; global placement put their cells beside the pins. Loads off the pin's
# path (the BIST comparator on read data, other logic on a flop's output) move behind a buffer of
# their own first, so that repair can still serve them.
# A flop can drive the collars of both macros of a bank, so every collar path's cells and macros
# stay on the kept net. Split by one path's cells alone, the other macro's collar went behind the
# buffer, a second cell on 390 pins of the fifth pass's trial.
source flow/collars.tcl
set marked 0
set split 0
set paths [collar_paths]
set path_cells [dict create]
foreach path $paths {
  lassign $path iterm cells nets
  dict set path_cells [[$iterm getInst] getName] 1
  foreach cell $cells {
    dict set path_cells [$cell getName] 1
  }
}
foreach path $paths {
  lassign $path iterm cells nets
  foreach net $nets {
    if {[$net isDoNotTouch]} {
      continue
    }
    set others {}
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && ![dict exists $path_cells [$inst getName]]} {
        lappend others [get_pins "[$inst getName]/[[$load getMTerm] getName]"]
      }
    }
    if {[llength $others]} {
      insert_buffer -load_pins $others -buffer_cell BUFx2_ASAP7_75t_R -buffer_name collar_split_$split \
        -net_name collar_split_${split}_net

      # keep the buffer beside the driving pin, so that the kept net stays short
      set driver [$net getFirstOutput]
      foreach load [$net getITerms] {
        if {[string match collar_split_* [[$load getInst] getName]] && $driver ne "NULL"} {
          set box [$driver getBBox]
          [$load getInst] setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      incr split
    }
    $net setDoNotTouch 1
    incr marked
  }
}
puts "place: $marked collar nets kept from repair, $split of them with their other loads behind a buffer"

# Size each kept net's flop by the net's span, since repair may neither buffer the net nor is asked
# to size its driver. As SDFHx1, a flop shared by both macros of a bank drove its four collar cells
# at 551 ps of slew at SS, and a hold macro's write data flop at 402 ps, against 320 (p8).
set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set sized {}
foreach path $paths {
  foreach net [lindex $path 2] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $sized [$net getName]]} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^SDFHx1(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> flavour]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set size [expr {$span >= 50.0 ? 4 : $span >= 30.0 ? 3 : $span >= 15.0 ? 2 : 1}]
    if {$size > 1} {
      $inst swapMaster [$db findMaster SDFHx$size$flavour]
      dict set sized [$net getName] $size
    }
  }
}
set counts [dict create]
foreach size [dict values $sized] {
  dict incr counts SDFHx$size
}
puts "place: collar flops sized by their kept net's span: [expr {[dict size $counts] ? $counts : {none}}]"

# Give each constant pin its own tie cell, beside it
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H

# The test inputs are constant in the flow's constraints, and buffering and repair pass constant
# nets by. Release them, untimed, until their nets have their buffers.
set test_inputs [get_ports {scan_en test_mode}]
unset_case_analysis $test_inputs
set_false_path -from $test_inputs

# Buffer the ports, and repair slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_inputs

# Legalize
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

# Repair setup paths and the slew that this leaves, then legalize again
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -repair_tns 100
  collars_to_rvt
  repair_design -slew_margin 10 -cap_margin 10
  detailed_placement
}

# Mirror cells where that shortens their nets, in an order that the database fixes (flow/mirror.tcl)
source flow/mirror.tcl
mirror_cells
check_placement -verbose

# Connect the supplies of the cells that repair added
global_connect

# Area and utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts [format "place: %d cells, %.1f um2 of cells, %.1f um2 of macros, utilization %.1f%%" \
  $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage 3_place
