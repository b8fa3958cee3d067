# SLVT share check

foreach name {SLVT_INPUT SLVT_LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check-slvt: FAIL environment variable $name is not set"
    exit 1
  }
}
set input $::env(SLVT_INPUT)
if {![file exists $input]} {
  puts "check-slvt: FAIL $input not found"
  exit 1
}

# Read a database, or a netlist over the kit's LEF views
if {[string match *.odb $input]} {
  read_db $input
} else {
  foreach name {TECH_LEF CELL_LEFS MACRO_LEFS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "check-slvt: FAIL environment variable $name is needed to read a netlist"
      exit 1
    }
  }
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $input
  link_design [expr {[info exists ::env(SLVT_TOP)] ? $::env(SLVT_TOP) : "rop_slice"}]
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "check-slvt: FAIL $input holds no design"
  exit 1
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Count standard cells by flavour, leaving out macros and fill, decap and tap cells
set flavours {R L SL other}
foreach flavour $flavours {
  set count($flavour) 0
  set area($flavour) 0.0
}
set skipped_physical 0
set skipped_macros 0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr skipped_macros
    continue
  }
  set type [$master getType]
  if {[string match CORE_SPACER* $type] || $type eq "CORE_WELLTAP" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr skipped_physical
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    set flavour other
    if {[llength $others] < 5 && $name ni $others} {
      lappend others $name
    }
  }
  incr count($flavour)
  set area($flavour) [expr {$area($flavour) + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

set total 0
set total_area 0.0
foreach flavour $flavours {
  incr total $count($flavour)
  set total_area [expr {$total_area + $area($flavour)}]
}
if {$total == 0} {
  puts "check-slvt: FAIL $input has no standard cells"
  exit 1
}

puts "check-slvt: $input, $total standard cells ($skipped_physical fill, decap and tap cells and $skipped_macros macros left out)"
foreach flavour $flavours {
  puts [format "check-slvt:   %-5s %7d cells %6.2f%%  %9.1f um2 %6.2f%%" $flavour $count($flavour) \
    [expr {100.0 * $count($flavour) / $total}] $area($flavour) [expr {100.0 * $area($flavour) / $total_area}]]
}
set failures 0
if {$count(other) > 0} {
  puts "check-slvt: FAIL $count(other) standard cells of no known flavour, such as [join $others {, }]"
  incr failures
}
set share [expr {100.0 * $count(SL) / $total}]
set area_share [expr {100.0 * $area(SL) / $total_area}]
if {$share > $::env(SLVT_LIMIT)} {
  puts [format "check-slvt: FAIL SLVT share %.2f%% of standard cells, limit %s%% (%.2f%% by area)" $share $::env(SLVT_LIMIT) $area_share]
  incr failures
} else {
  puts [format "check-slvt: SLVT share %.2f%% of standard cells, limit %s%% (%.2f%% by area)" $share $::env(SLVT_LIMIT) $area_share]
}
if {$failures} {
  puts "check-slvt: FAIL"
  exit 1
}
puts "check-slvt: PASS"
