# In shift and capture the tester drives clk and hclk from one 100 MHz source in phase, so there they are one
# synchronous pair and the chain hops between the two trees keep their setup and hold checks.
if {$sdc_mode in {func bist tap}} {
  # clk and hclk are asynchronous: a crossing is bounded to one core period
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
  # no hold check between the asynchronous clk and hclk
  set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
  # hclk to clk likewise
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
  # no hold check from hclk to clk
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
}

# clk and tck are asynchronous: a crossing is bounded to one core period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# no hold check between the asynchronous clk and tck
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
# tck to clk likewise
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# no hold check from tck to clk
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# a zero delay gives the bound below an arrival to time from
set_input_delay {*}$test_outside 0 [get_ports trst_n]
# the TAP reset clears the TAP's flops directly, so it is bounded to one tck period
set_max_delay 20000 -ignore_clock_latency -from [get_ports trst_n]
# no removal check on the asynchronous trst_n
set_false_path -hold -from [get_ports trst_n]
