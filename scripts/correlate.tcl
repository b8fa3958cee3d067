# Estimated against extracted parasitics
source flow/load.tcl
set out $::env(CORRELATE_DIR)
set source $::env(PARASITICS)
read_db $::env(CORRELATE_DB)
set_parasitics
if {[info exists ::env(WIRE_RC_TCL)] && $::env(WIRE_RC_TCL) ne ""} {
  source $::env(WIRE_RC_TCL)
}
# The port budgets count from the register that is at the mean clock arrival as the constraints
# are read. For the extraction, read its parasitics first, as the sign-off run times it (read after
# them, the constraints picked a register 20.5 ps early on release 1.2). The estimate reads them
# as the flow's stages do, before any parasitics.
if {$source eq "extracted"} {
  read_spef $::env(SPEF)
}
set ::clock_tree_built 1
read_constraints constraints/func.sdc

# Annotate the nets from the extraction (again, so that the constraints' port loads are timed with
# the nets), or estimate them from placement
if {$source eq "extracted"} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement -spef_file $out/estimate.spef
}
puts [format "correlate: %s worst setup slack %.1f ps" $source [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Write the worst endpoints, or the slack at a given list of them
set csv [open $out/$source.csv w]
puts $csv "endpoint,startpoint,slack_ps"
if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne ""} {
  set list [open $::env(ENDPOINTS)]
  gets $list
  while {[gets $list line] >= 0} {
    set endpoint [lindex [split $line ,] 0]
    set ends [find_timing_paths -to [get_pins $endpoint] -path_delay max -group_path_count 1]
    set path [lindex $ends 0]
    puts $csv [format "%s,%s,%.1f" $endpoint [get_full_name [get_property $path startpoint]] \
      [get_property $path slack]]
  }
  close $list
} else {
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    puts $csv [format "%s,%s,%.1f" [get_full_name [get_property $path endpoint]] \
      [get_full_name [get_property $path startpoint]] [get_property $path slack]]
  }
}
close $csv
puts "correlate: wrote $out/$source.csv"

# Full report of the worst endpoint, for reading
set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
report_checks -to [get_property $worst endpoint] -path_delay max -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 1 > $out/$source.worst.rpt
