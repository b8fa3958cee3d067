name,figure,value
rop_slice,bench_bist_cycles,2249
rop_slice,bench_max_release_to_write_cycles,9
rop_slice,bench_same_sample_loop_cycles,15
rop_slice,bench_samples_per_lane_cycle,1
rop_slice,bench_samples_per_lane_cycle_double_advance,0.6637
rop_slice,bench_token_advance_cycles,41
rop_slice,bench_token_advance_cycles_double_advance,80
rop_slice,bench_window_end_ns,8237.5
rop_slice,bench_window_start_ns,4973.5
rop_slice,cell_area_um2,14082.7
rop_slice,core_area_um2,31539.5
rop_slice,die_area_um2,33510.2
rop_slice,excepted_endpoints,664
rop_slice,exceptions,16
rop_slice,hold_slack_ns,0.001976
rop_slice,max_delays_ns,4
rop_slice,period_ns,1
rop_slice,power_mw,200.298
rop_slice,setup_slack_ns,0.009077
rop_slice,synth_cells,86195
rop_slice,timed_endpoints,97597
rop_slice,wire_length_um,967686
