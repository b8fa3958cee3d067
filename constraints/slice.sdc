# Clocks, ports and crossings of the functional and BIST modes

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins
# Scan shifts only in the shift mode, so the scan enable and the clock gates' test enables stay low here.
set_case_analysis 0 [get_ports scan_en]
# The reset bypass for scan is off in normal operation.
set_case_analysis 0 [get_ports test_mode]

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

# Quad and order links, east edge
set east_inputs [get_ports {quad_valid quad_data[*] order_valid order_data[*]}]
set east_outputs [get_ports {quad_ready order_ready}]
set_input_delay {*}$core_clock -max 550 $east_inputs
set_input_delay {*}$core_clock -min 0 $east_inputs
set_output_delay {*}$core_clock -max 550 $east_outputs
set_output_delay {*}$core_clock -min 0 $east_outputs

# L2 link, north edge
set l2_inputs [get_ports {l2_req_ready l2_rsp_valid l2_rsp_data[*]}]
set l2_outputs [get_ports {l2_req_valid l2_req_write l2_req_addr[*] l2_req_data[*] l2_rsp_ready}]
set_input_delay {*}$core_clock -max 400 $l2_inputs
set_input_delay {*}$core_clock -min 0 $l2_inputs
set_output_delay {*}$core_clock -max 400 $l2_outputs
set_output_delay {*}$core_clock -min 0 $l2_outputs

# Ring and test pins, south edge
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_en test_mode scan_in[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[*]}]
set_input_delay {*}$ring_clock -max 2000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 2000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Resets
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# Each reset is asynchronous and meets a two-flop synchronizer of its own domain, so it is
# bounded to one core period from the pin and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between the core and the ring
# The ring and the core are asynchronous. Requests, acknowledges and held data cross by a
# four-phase handshake with two-flop synchronizers, so each path is bounded to one core period
# and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Scan inputs and outputs
# The kit's scan flops check SI whatever SE holds, so the scan ports stay timed outside shift. Each
# chain's ends are read on the ring clock with the port's 2.0 ns budget outside the block. Like the
# other crossings, each path keeps one core period inside the block, so the bound is that period
# plus the outside budget.
set_max_delay 3000 -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks clk]
set_max_delay 3000 -ignore_clock_latency -from [get_clocks clk] -to [get_ports scan_out*]
