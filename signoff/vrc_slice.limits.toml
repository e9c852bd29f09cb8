# Erigeron-VRC slice partition: targets of the specification

kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Memory power for IR analysis, at one access per clock

[power]
macro_mw.fakeram_256x64 = 2.6
macro_mw.fakeregfile_64x64 = 1.4

# Clocks by mode

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze
# 120.528 x 134.46 um, the slice at 53% utilization with its four data and four tag macros.

[[goal]]
figure = "die_area_um2"
max = 16210
