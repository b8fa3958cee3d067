# Final database, netlist and DEF
source flow/load.tcl
read_stage 5_4_eco_route

# Stop on anything left unrouted
if {![design_is_routed]} {
  error "finish: the design has unrouted nets"
}
global_connect

write_stage 6_final
write_def $build/6_final.def

# Write the netlist without the cells that have no function
set physical_cells {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
      lappend physical_cells [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $build/6_final.v
puts "finish: wrote 6_final.odb, 6_final.def and 6_final.v"
