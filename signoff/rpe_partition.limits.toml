kind = "block"
kit = "asap7"

# twice the planned 24,000 cells of one partition
cells = 48000

# 3% per rail at 1.25 times the heavier load is 2.4% at that load, shared 0.5% here and 1.9% at the top
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# macro power estimates
[power.macro_mw]
fakeram7_128x64 = 2.0
fakeram7_64x256 = 4.0

[[timing.clock]]
name = "clk"
modes = ["func", "bist", "tap"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tck"
modes = ["func", "bist", "shift", "capture", "tap"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

# the outline at RTL freeze, 160.2 x 123.7 um (1.3:1 at 54% utilization)
[[goal]]
figure = "die_area_um2"
max = 19810
