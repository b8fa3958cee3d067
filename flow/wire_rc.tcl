# Wire parasitics for placement estimates
# Calibrated on the third pass's routed design: per net, the extraction that sign-off uses against
# the placement estimate, on the same netlist (scripts/correlate.tcl, scripts/compare_spef.py). Over
# 37,434 signal nets the extraction held 1.269 times the estimated wire capacitance and 1.204 times
# the resistance; over 640 clock nets, estimated on M5, 1.067 and 1.481. The scale factors below
# are those ratios, applied to the platform's signal values and to M5 for the clock.
set_wire_rc -signal -resistance 0.03891 -capacitance 0.21995
set_wire_rc -clock -resistance 0.02858 -capacitance 0.18309
