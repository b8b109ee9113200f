kind = "block"
kit = "asap7"

# twice the planned 14,000 cells of the top's own logic
cells = 28000

# 3% per rail at 1.25 times the heavier load is 2.4% at that load, shared 1.9% here and 0.5% in each partition
[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func", "bist", "tap"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func", "bist", "tap"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tck"
modes = ["func", "bist", "shift", "capture", "tap"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

# channel streams and demand-hit ports
[[timing.port]]
name = "ch*"
modes = ["func", "bist", "shift", "capture", "tap"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# job and completion streams
[[timing.port]]
name = "job_*"
modes = ["func", "bist", "shift", "capture", "tap"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# AHB-Lite
[[timing.port]]
name = "h*"
modes = ["func", "bist", "shift", "capture", "tap"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# TAP
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "bist", "shift", "capture", "tap"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# page time of a 32-byte mover without demand hits
[[goal]]
figure = "bench_page_cycles"
max = 450

# the outline at RTL freeze, 378.3 x 541.6 um (1.4:1 around the eight partitions)
[[goal]]
figure = "die_area_um2"
max = 204910
