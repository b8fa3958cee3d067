# Scan shift mode

# Clocks
# The tester drives both clocks from one edge at 100 MHz, so core and ring flops share chains
# and are timed together.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins
# Every flop shifts, and the clock gates' test enables hold every gated clock on.
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers are bypassed, so scan controls every flop.
set_case_analysis 1 [get_ports test_mode]
# Both resets are held inactive while the chains shift.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports *]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have only a typical view, so their setup and hold checks are as uncertain
# at SS and FF as their delays, and are derated alike.
set register_files [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_delay $register_files
set_timing_derate -early 1.10 -cell_check $register_files
set_timing_derate -late 1.10 -cell_check $register_files

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Ring pins
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 2000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 2000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Quad, order and L2 links, test pins and the core reset
set core_inputs [get_ports {quad_valid quad_data[*] order_valid order_data[*] l2_req_ready l2_rsp_valid l2_rsp_data[*] scan_en test_mode scan_in[*] rst_n}]
set core_outputs [get_ports {quad_ready order_ready l2_req_valid l2_req_write l2_req_addr[*] l2_req_data[*] l2_rsp_ready scan_out[*]}]
set_input_delay {*}$core_clock -max 2000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Functional data from the ring clock into the scan flops' D pins
# The kit's scan flop (SDFHx*) checks hold and setup at D only with SE at 0: its Liberty gives the D
# pin's checks under the conditions "!SE * SI" and "!SE * !SI", beside a default arc with no
# condition, which OpenSTA applies whatever SE holds. With scan_en at 1 every scan flop's SE is 1
# (the chains' own flush in make scan-sim shifts through every flop), the flop takes SI, and D is
# not sampled. The ring clock's functional paths into core flops are the ring handshake's (its
# request into a synchronizer and its held data), a crossing whose hold check the other modes lift
# as well. So the ring clock's paths into the D pins of scan flops have no hold check in this mode.
# Their setup stays bounded by the 10 ns period, and every SI pin, lockup latch and port keeps its
# checks: the paths start at the ring clock's registers, so the ring's input ports, timed on that
# clock, keep their hold. The D pins are named as endpoints (-to), since a path search through an
# endpoint pin finds no path. The exception comes last in the file: all_registers builds the
# timing graph, and a driving cell set after that stopped OpenROAD with a segmentation fault.
set ring_registers [all_registers -clock [get_clocks ring_clk] -cells]
set scan_d_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == D"]
set_false_path -hold -from $ring_registers -to $scan_d_pins
