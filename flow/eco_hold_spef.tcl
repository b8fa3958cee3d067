# Extraction of the routed design for the hold ECO
source flow/load.tcl
read_stage 5_2_route

# Set via resistances as the sign-off run does
set cut_ohms {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
foreach {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract in a session of its own. Extraction rewrites the wires that it reads, and a database
# written after it loses the routing's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/5_3_hold.spef
puts "eco_hold: wrote 5_3_hold.spef after [expr {[clock seconds] - $stage_start}] s"
