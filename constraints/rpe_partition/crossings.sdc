# clk and tck are asynchronous: a crossing is bounded to one core period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# no hold check between the asynchronous clk and tck
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
