# Register file check derate

foreach name {BUILD THREADS DERATE_DB DERATE_MODE DERATE_FACTOR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check-macro-derate: FAIL environment variable $name is not set"
    exit 1
  }
}
if {![file exists $::env(DERATE_DB)]} {
  puts "check-macro-derate: FAIL $::env(DERATE_DB) not found"
  exit 1
}
set factor $::env(DERATE_FACTOR)
set planted [expr {[info exists ::env(DERATE_PLANT)] && $::env(DERATE_PLANT) eq "1"}]

source flow/load.tcl
read_db $::env(DERATE_DB)

# Clocked data inputs of each register file, in database order
set candidates [dict create]
foreach macro $::env(MACROS) {
  dict set candidates $macro {}
}
foreach inst [[ord::get_db_block] getInsts] {
  set macro [[$inst getMaster] getName]
  if {![dict exists $candidates $macro]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![$iterm isClocked] && [$iterm getNet] ne "NULL"
        && [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      dict lappend candidates $macro "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# Library setup or hold time of the check at a pin, from the full path report
proc check_time {pin delay kind} {
  sta::redirect_string_begin
  report_checks -to [get_pins $pin] -path_delay $delay -format full -digits 3
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp "^\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)?\\s*library $kind time" $line -> value]} {
      return [expr {abs($value)}]
    }
  }
  return ""
}

# Each check as the mode's constraints give it, then with the check derate taken off
set mode $::env(DERATE_MODE)
read_sdc constraints/$mode.sdc
set cells [get_lib_cells [lmap macro $::env(MACROS) {string cat */ $macro}]]
if {$planted} {
  set_timing_derate -early 1.0 -cell_check $cells
  set_timing_derate -late 1.0 -cell_check $cells
  puts "check-macro-derate: planted fault, the check derate is taken off in $mode"
}

# The first input of each register file that this mode times for setup and hold
set pins {}
foreach macro $::env(MACROS) {
  set found ""
  foreach pin [lrange [dict get $candidates $macro] 0 199] {
    if {[check_time $pin min hold] ne "" && [check_time $pin max setup] ne ""} {
      set found $pin
      break
    }
  }
  if {$found eq ""} {
    puts "check-macro-derate: FAIL no input of $macro is timed for setup and hold in $mode"
    exit 1
  }
  lappend pins $found
}

set derated [dict create]
foreach pin $pins {
  foreach {delay kind} {min hold max setup} {
    dict set derated $pin $kind [check_time $pin $delay $kind]
  }
}
set_timing_derate -early 1.0 -cell_check $cells
set_timing_derate -late 1.0 -cell_check $cells

set status 0
foreach pin $pins {
  foreach {delay kind} {min hold max setup} {
    set value [dict get $derated $pin $kind]
    set plain [check_time $pin $delay $kind]
    if {$value eq "" || $plain eq ""} {
      puts "check-macro-derate: FAIL $mode $pin: no library $kind time in the report"
      set status 1
      continue
    }
    set verdict [expr {abs($value - $plain * $factor) <= 0.01 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      set status 1
    }
    puts [format "check-macro-derate: %s %s %s %s time %.3f ps, %.3f ps without the derate, factor %.2f expected" \
      $verdict $mode $pin $kind $value $plain $factor]
  }
}
exit $status
