# Global placement
source flow/load.tcl
read_stage 2_2_grid
set_parasitics

# Place and repair with the functional and BIST paths both timed, so that one session serves both modes
read_constraints $::env(SDC_FLOW)

# Place, and connect the supplies of the buffers that timing-driven placement keeps
set place_args [list -timing_driven -density $::env(PLACE_DENSITY)]
if {$::env(PLACE_ROUTABILITY)} {
  lappend place_args -routability_driven
}
global_placement {*}$place_args
global_connect

# Join every scan flop's enable to scan_en
set block [ord::get_db_block]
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
