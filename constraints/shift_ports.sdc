# Hold of the scan ports on the core clock, as the shift mode times them, for repair on routed
# parasitics. The flow constraints put the scan ports on the ring clock, and their false hold path
# between the ring and core clocks then leaves the scan inputs' paths into core flops, and the
# core flops' paths to the scan outputs, without a hold check. Read after the flow constraints.
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -min 0 -add_delay [get_ports scan_in*]
set_output_delay {*}$core_clock -min 0 -add_delay [get_ports scan_out*]
