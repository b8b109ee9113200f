if {$sdc_mode in {shift capture}} {
  # the synchronizers are bypassed in test modes, and the tester drives both resets on their clocks
  set_input_delay {*}$core_outside -max 500 [get_ports rst_n]
  set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
  set_input_delay {*}$fabric_outside -max 900 [get_ports hresetn]
  set_input_delay {*}$fabric_outside -min 0 [get_ports hresetn]
} else {
  # A zero delay at the clock's edge gives the bounds below an arrival to time from. It has no reference pin,
  # because OpenSTA adds the reference register's clock arrival to the port's arrival even under
  # -ignore_clock_latency (-194.6 ps at the synchronizer after the top's clock tree).
  set_input_delay -clock clk 0 [get_ports rst_n]
  set_input_delay -clock hclk 0 [get_ports hresetn]

  # rst_n is asynchronous and reaches only its synchronizer, so it is bounded to one core period
  set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
  # no hold check on the asynchronous rst_n
  set_false_path -hold -from [get_ports rst_n]

  # hresetn is asynchronous and reaches only its synchronizer, so it is bounded to one fabric period
  set_max_delay 2000 -ignore_clock_latency -from [get_ports hresetn]
  # no hold check on the asynchronous hresetn
  set_false_path -hold -from [get_ports hresetn]
}
