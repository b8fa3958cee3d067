# Power grid
source flow/load.tcl
read_stage 2_1_floorplan

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: cell rails on M1 and M2, straps on M5 and M6, a mesh on M8 and M9 whose M9 straps
# are the block's supply pins. The M5 straps stand 2.7 um apart: at 5.4 um the macro halo cut the
# strap nearest the west side of some bank channels, whose cells then drew their current along the
# rails from a strap up to 5.2 um away, and the third pass's static drop peaked there (2.21% on VSS). Sparse M7 straps join the M6 and M8 straps, which run the same way.
# M8 carries no signal, so its straps stand at the M6 pitch: at 21.6 um the M7 straps met M8 only
# every 21.6 um, and the static drop reached 24 mV in the core and 55 mV at the tag macro, whose
# macro-grid M7 straps crossed no M8 strap (the same grid's IR analysis with M8 at 5.4 um: 10.7 mV).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the via cuts above M6 wider than the tool's default, which breaks the kit's via spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids: M5 straps across each macro's M4 supply pins, joined to the M6 straps, and M7 straps
# over each macro from the M6 straps to the M8 mesh. Without the M7 straps a macro's current ran
# along the M6 straps to the nearest core M7 strap, up to 11 um away, and dropped 49 mV.
define_pdn_grid -name macros -voltage_domains CORE -macro -halo {1.0 1.0 1.0 1.0} \
  -cells $::env(MACROS)
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.2 -offset 0.6
add_pdn_stripe -grid macros -layer M7 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch 0.078

pdngen

# Every supply pin must reach the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/grid_$net.rpt
}

write_stage 2_2_grid
