# core and fabric clocks, both slowed to the tester's rate while scan shifts or captures
if {$sdc_mode in {shift capture}} {
  set core_period 10000
  set fabric_period 10000
} else {
  set core_period 1000
  set fabric_period 2000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]

# test clock
create_clock -name tck -period 20000 [get_ports tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set early_derate 0.95
set late_derate 1.05
set_timing_derate -early $early_derate -cell_delay
set_timing_derate -late $late_derate -cell_delay
set_timing_derate -early $early_derate -net_delay
set_timing_derate -late $late_derate -net_delay
