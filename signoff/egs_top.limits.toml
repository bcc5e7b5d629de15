# Raichur-EGS slice top level (egs_top): the specification's limits
kind = "block"
kit = "asap7"

# planned 16,000 spine cells; the ceiling allows for synthesis settings
cells = 32000

[limits]
# 3% per rail in all, shared with the partition (1.0%)
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

# fabric clock, functional mode
[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz, both clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# index streams, stream unit adjacent
[[timing.port]]
name = ["idx_*"]
modes = ["func"]
input_ns = [0.0, 0.376]

# write stream; wr_ready goes back across the channel
[[timing.port]]
name = ["wr_*"]
modes = ["func"]
input_ns = [0.0, 0.423]
output_ns = [0.0, 0.470]

# output stream, consumer across a channel
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.470]

# AHB-Lite on the fabric clock
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# resets, synchronous to their own clocks
[[timing.port]]
name = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
input_pct = [0, 50]

# scan ports in the functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# drivers and loads, all modes
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained throughput: four lookups a cycle, 136 GB/s of rows
[[goal]]
figure = "bench_lookups_per_cycle"
min = 4.0

[[goal]]
figure = "row_bandwidth_gbps"
value = "bench_lookups_per_cycle * 32 / period_core_clk_ns"
min = 136.0

# fixed latency, index to lane input, the same for all 16 pairs
[[goal]]
figure = "bench_latency_max_cycles"
max = 10

[[goal]]
figure = "latency_spread_cycles"
value = "bench_latency_max_cycles - bench_latency_min_cycles"
max = 0

# frozen outline of the assembled slice, 368.928 x 428.220 um
[[goal]]
figure = "die_area_um2"
max = 157983.0
