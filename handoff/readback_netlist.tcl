# Read back a netlist, with the parasitics and constraints of the hand-off
set views $::env(HANDOFF_VIEWS)
set netlist $::env(HANDOFF_NETLIST)
set failures 0
proc fail {message} {
  puts "readback: FAIL $message"
  incr ::failures
}

# Count the timer's warnings of names that match nothing while a command runs
proc unmatched {args} {
  set ::unmatched 0
  rename ::sta::sta_warn ::sta::sta_warn_counted
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      incr ::unmatched
    }
    ::sta::sta_warn_counted $id $message
  }
  set code [catch {uplevel 1 $args} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_counted ::sta::sta_warn
  if {$code} {
    return "stopped with $message"
  }
  if {$::unmatched} {
    return "$::unmatched names match nothing"
  }
  return ""
}

# Read the signal ports from the pin order
set ports {}
set file [open $views/rop_slice_pins.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^(south|east|north|west)\s+\d+\s+(\S+)} $line -> edge port]} {
    lappend ports $port
  }
}
close $file

# Read the kit's views at SS, then link the netlist
suppress_message STA 1212
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
if {[catch {read_verilog $views/$netlist; link_design rop_slice} message]} {
  fail "$netlist: $message"
} else {
  set block [ord::get_db_block]
  set signals {}
  set supplies {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {VDD VSS}} {
      lappend supplies [$bterm getName]
    } else {
      lappend signals [$bterm getName]
    }
  }
  if {[lsort $signals] ne [lsort $ports]} {
    fail "$netlist has [llength $signals] signal ports, the pin order [llength $ports]"
  }
  if {[llength $supplies] && [lsort $supplies] ne {VDD VSS}} {
    fail "$netlist has supply ports [list $supplies], not VDD and VSS"
  }
  set masters {}
  foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
  }
  puts "readback: $netlist, [llength $signals] signal ports, [llength $supplies] supply ports,\
    [llength [$block getInsts]] instances of [dict size $masters] cells"

  # Read the parasitics and each mode's constraints on the linked netlist
  set spefs [lsort [glob -nocomplain $views/spef/*.spef]]
  set sdcs [lsort [glob -nocomplain $views/sdc/*.sdc]]
  if {!$::env(HANDOFF_TIMING)} {
    set spefs {}
    set sdcs {}
  } elseif {![llength $spefs] || ![llength $sdcs]} {
    fail "[llength $spefs] parasitics and [llength $sdcs] constraint files in $views"
  }
  foreach spef $spefs {
    set problem [unmatched read_spef $spef]
    if {$problem ne ""} {
      fail "[file tail $spef]: $problem"
    } else {
      puts "readback: [file tail $spef]"
    }
  }
  # Read the constraints in the units that the sign-off run wrote them in, and check the clock
  # periods of the specification, in ns
  set periods {func {clk 1.0 ring_clk 5.0} mbist {clk 1.0 ring_clk 5.0} shift {clk 10.0 ring_clk 10.0}}
  set_cmd_units -time ns -capacitance fF
  foreach sdc $sdcs {
    set problem [unmatched read_sdc $sdc]
    if {$problem ne ""} {
      fail "[file tail $sdc]: $problem"
      continue
    }
    regexp {rop_slice_([a-z]+)_} [file tail $sdc] -> mode
    set read {}
    dict for {clock period} [dict get $periods $mode] {
      set clocks [get_clocks -quiet $clock]
      set value [expr {[llength $clocks] ? [get_property $clocks period] : "none"}]
      if {$value eq "none" || abs($value - $period) > 1e-6} {
        fail "[file tail $sdc]: $clock has the period $value ns, not $period ns"
      }
      lappend read "$clock $value ns"
    }
    puts "readback: [file tail $sdc], [join $read {, }]"
  }
}

if {$failures} {
  puts "readback: FAIL $failures problems in $netlist and the views read with it"
  exit 1
}
puts "readback: PASS $netlist"
