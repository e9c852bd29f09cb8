# Erigeron-VRC top level: targets of the specification

kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks by mode

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets in functional mode
# The ready signal of each handshake takes its interface's budget.

[[timing.port]]
name = ["idx_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["prim_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["shreq_*"]
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.515]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Port budgets in scan shift

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput and latency, from the testbench's FIGURE lines

[[goal]]
figure = "bench_hit_triangles_per_clock"
min = 0.99

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 10

[[goal]]
figure = "bench_retire_latency_cycles"
max = 9

[[goal]]
figure = "bench_miss_rate_fraction"
min = 0.95

# Outline at RTL freeze
# Eight slices of 120.528 x 134.46 um at 53% with channels of at most 12 um, the
# 60 um spine and the north and south strips, on a 3:2 die of 547.344 x 365.31 um.

[[goal]]
figure = "die_area_um2"
max = 200020
