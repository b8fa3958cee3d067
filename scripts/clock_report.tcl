# Clock insertion delay and skew
# Usage: CLOCK_DB=... CLOCK_CORNER=ss|tt|ff [CLOCK_PARASITICS=global_route] openroad -exit scripts/clock_report.tcl
set db_file $::env(CLOCK_DB)
set corner [string toupper $::env(CLOCK_CORNER)]
set insertion_limit 350.0
set skew_limit 80.0

# Read the corner's views and the database
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $db_file
puts "clocks: $db_file at $corner"

# Read the constraints ahead of the parasitics, since a later load crashes the timer
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Extract a routed database, estimate a placed one
set block [ord::get_db_block]
set routed [expr {[[$block findNet clk] getWire] ne "NULL"}]
source $::env(RC_TCL)
source flow/wire_rc.tcl
if {$routed} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)

  # Pass the extracted parasitics to the timer through SPEF, which extraction alone does not do
  set spef_file [file join [file dirname $db_file] "clocks_[string tolower $corner].spef"]
  write_spef $spef_file
  read_spef $spef_file
  puts "clocks: parasitics extracted from the routing"
} elseif {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) eq "global_route"} {
  # A globally routed database: the wires estimated along the stored route guides
  estimate_parasitics -global_routing
  puts "clocks: parasitics estimated from the global route"
} else {
  estimate_parasitics -placement
  puts "clocks: parasitics estimated from the placement"
}

# Search the arrivals once, ahead of the queries below
report_worst_slack -max

# Rising clock arrival at a pin, in ps
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# Follow a clock net back through buffers, inverters and clock gates to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Collect every sink of the core clock: register and latch clock pins and SRAM clock pins
set flop_arrivals {}
set sram_arrivals [dict create]
set unclocked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set time [arrival $pin]
        if {$time eq ""} {
          incr unclocked
          puts "clocks: FAIL [get_full_name $pin] has no clock arrival"
          continue
        }
        dict set sram_arrivals [get_full_name $pin] $time
      }
    }
  } elseif {[regexp {^(SDFH|DLL|DHL|DFF)} $master_name]} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      incr unclocked
      continue
    }
    if {[clock_port $clock_net] ne "clk"} {
      continue
    }
    set pin [get_pins "[$inst getName]/CLK"]
    set time [arrival $pin]
    if {$time eq ""} {
      incr unclocked
      continue
    }
    lappend flop_arrivals $time
  }
}
if {$unclocked} {
  puts "clocks: FAIL $unclocked sinks have no clock arrival"
}
if {![llength $flop_arrivals] || ![dict size $sram_arrivals]} {
  puts "clocks: FAIL no sinks found"
  exit 1
}

# Insertion delay and skew over every sink
set sram_times [dict values $sram_arrivals]
set all_times [concat $flop_arrivals $sram_times]
set flop_min [tcl::mathfunc::min {*}$flop_arrivals]
set flop_max [tcl::mathfunc::max {*}$flop_arrivals]
set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
set all_min [tcl::mathfunc::min {*}$all_times]
set all_max [tcl::mathfunc::max {*}$all_times]
puts [format "clocks: %d register sinks, arrival %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
  [llength $flop_arrivals] $flop_min $flop_max $flop_mean [expr {$flop_max - $flop_min}]]
puts [format "clocks: %d SRAM clock pins, arrival %.1f to %.1f ps" \
  [llength $sram_times] [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]

# SRAM advance against the flops that capture each macro's read data
dict for {name time} $sram_arrivals {
  set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
  set captures {}
  set nets [get_nets -of_objects [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"]]

  # look through one inverter or buffer, where synthesis put the flop's inversion
  for {set depth 0} {$depth < 2} {incr depth} {
    set next_nets {}
    foreach load [get_pins -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set cell_master [get_property $cell ref_name]
      if {[string match SDFH* $cell_master] && [get_property $load lib_pin_name] eq "D"} {
        set capture_time [arrival [get_pins "[get_full_name $cell]/CLK"]]
        if {$capture_time ne ""} {
          lappend captures $capture_time
        }
      } elseif {[regexp {^(INV|BUF)} $cell_master]} {
        lappend next_nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
    set nets $next_nets
    if {[llength $captures] || ![llength $nets]} {
      break
    }
  }
  if {[llength $captures]} {
    set mean [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]
    puts [format "clocks: %-56s %7.1f ps, %3d capture flops at %7.1f ps, advance %6.1f ps" \
      $name $time [llength $captures] $mean [expr {$mean - $time}]]
  } else {
    puts [format "clocks: %-56s %7.1f ps, no capture flop found" $name $time]
  }
}

# Verdict
set insertion $all_max
set skew [expr {$all_max - $all_min}]
set failed [expr {$unclocked > 0}]
if {$insertion > $insertion_limit} {
  puts [format "clocks: FAIL insertion delay %.1f ps is over %.0f ps" $insertion $insertion_limit]
  set failed 1
}
if {$skew > $skew_limit} {
  puts [format "clocks: FAIL skew %.1f ps over flops and SRAM clock pins is over %.0f ps" $skew $skew_limit]
  set failed 1
}
puts [format "clocks: %s at %s, insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
  [expr {$failed ? "FAIL" : "PASS"}] $corner $insertion $insertion_limit $skew $skew_limit]
exit $failed
