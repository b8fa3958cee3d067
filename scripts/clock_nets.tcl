# Clock buffer nets, wire delay
# Usage: CLOCK_NETS_DB=... [CLOCK_NETS_SPEF=... | CLOCK_NETS_PARASITICS=global_route] openroad -exit scripts/clock_nets.tcl
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
suppress_message STA 1212
read_db $::env(CLOCK_NETS_DB)

# Read the constraints ahead of the parasitics, as the clock report does
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(RC_TCL)
source flow/wire_rc.tcl
if {[info exists ::env(CLOCK_NETS_SPEF)] && $::env(CLOCK_NETS_SPEF) ne ""} {
  read_spef $::env(CLOCK_NETS_SPEF)
  puts "clock-nets: $::env(CLOCK_NETS_DB) at SS with $::env(CLOCK_NETS_SPEF)"
} elseif {[info exists ::env(CLOCK_NETS_PARASITICS)] && $::env(CLOCK_NETS_PARASITICS) eq "global_route"} {
  estimate_parasitics -global_routing
  puts "clock-nets: $::env(CLOCK_NETS_DB) at SS, global route estimate"
} else {
  estimate_parasitics -placement
  puts "clock-nets: $::env(CLOCK_NETS_DB) at SS, placement estimate"
}
report_worst_slack -max

proc arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# List every net driven by a clock tree buffer with its worst wire delay
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match *BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set start [arrival [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
  if {$start eq ""} {
    error "clock-nets: no arrival at the driver of [$net getName]"
  }
  set worst 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set time [arrival [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    if {$time ne "" && $time - $start > $worst} {
      set worst [expr {$time - $start}]
    }
  }
  set box [$net getTermBBox]
  set span [expr {double([$box dx] + [$box dy]) / $dbu}]
  puts [format "clock-nets: %-30s %-24s loads %3d span %6.1f um wire %6.1f ps" \
    [$net getName] [[[$driver getInst] getMaster] getName] $loads $span $worst]
  incr nets
}
if {$nets == 0} {
  error "clock-nets: no clock buffer net in $::env(CLOCK_NETS_DB)"
}
puts "clock-nets: $nets nets"
