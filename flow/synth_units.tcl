# Synthesis by unit
yosys -import

# Run the flow's own synthesis script with the hierarchy kept by the reader and flatten turned into
# a no-op, so that the libraries, the ABC script and every setting stay those of the flat netlist.
proc read_slang {args} {
  yosys read_slang --keep-hierarchy {*}$args
}
proc flatten {args} {
  log "synth_units: hierarchy kept"
}
source flow/synth.tcl

# Report the hierarchy with its totals
set stat_args {}
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
  lappend stat_args -liberty $lib
}
tee -o $::env(BUILD)/reports/synth_units_hierarchy.txt stat -top $::env(SYNTH_TOP) {*}$stat_args
