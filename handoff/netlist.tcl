# Netlist with the physical cells
set database $::env(HANDOFF_DB)
set output $::env(HANDOFF_PHYSICAL)

read_db $database
puts "netlist: read [file tail $database]"

# Write every cell, taps, fill and decap included, with the supply pins, since those cells
# connect to nothing else
write_verilog -include_pwr_gnd $output
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName] -> kind]} {
    dict incr counts $kind
  }
}
puts "netlist: wrote $output with [dict get $counts TAPCELL] taps, [dict get $counts FILLER] fill and [dict get $counts DECAP] decap cells"
