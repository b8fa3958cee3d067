# Parasitics for the timing models
set database $::env(HANDOFF_DB)
set output $::env(HANDOFF_SPEF)

read_db $database
puts "extract: read [file tail $database]"

# Extract as the sign-off run does, so that the models rest on the parasitics that it times and
# hands off. It sets these via resistances (ohm per cut), which the kit's technology LEF lacks,
# then extracts with one process corner, whose SPEF serves SS, TT and FF alike.
set cut_ohms {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
foreach {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output
puts "extract: wrote $output"
