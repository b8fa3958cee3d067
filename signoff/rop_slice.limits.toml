# Color blend slice: limits of the specification

kind = "block"
kit = "asap7"

# planned size ceiling: twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# core clock and ring clock in the functional and at-speed BIST modes
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# quad and order links, east edge
[[timing.port]]
name = ["quad_*", "order_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# L2 link, north edge
[[timing.port]]
name = ["l2_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ring and test pins, south edge, on the ring clock
[[timing.port]]
name = ["ring_*", "scan_*", "test_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# drivers and loads of the clock and reset pins
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# IR analysis: 3 mW per data macro, 1 mW per other macro
[power.macro_mw]
fakeregfile_128x64 = 3.0
fakeregfile_32x46 = 1.0
fakeram7_64x28 = 1.0

# sustained workload: one sample per lane per cycle
[[goal]]
figure = "bench_samples_per_lane_cycle"
min = 1.0

# release-to-write latency without contention
[[goal]]
figure = "bench_max_release_to_write_cycles"
max = 11

# March test of all 21 macros
[[goal]]
figure = "bench_bist_cycles"
max = 40000

# outline fixed at RTL freeze: die 231.552 x 144.720 um (1.6:1), 53.9% starting utilization
[[goal]]
figure = "die_area_um2"
max = 33511
