# drivers and loads of the top's wires
# the abstract's timing views are written without the driver, because write_timing_model would count it into every arc
if {![info exists ::sdc_ideal_drivers] || !$::sdc_ideal_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set test_outside [at_mean_arrival tck]

# channel streams and demand hits: the top's 400 ps outside plus about 50 ps of strip wire
set channel_inputs [get_ports -filter "direction == input" ch_*]
set channel_outputs [get_ports -filter "direction == output" ch_*]
set_input_delay {*}$core_outside -max 450 $channel_inputs
set_input_delay {*}$core_outside -min 0 $channel_inputs
set_output_delay {*}$core_outside -max 450 $channel_outputs
set_output_delay {*}$core_outside -min 0 $channel_outputs

# job, completion, configuration, BIST and reset: top registers one channel away
set top_inputs [get_ports -filter "direction == input" {rst_n part_id* cfg_* job_* bist_* scan_en scan_in*}]
set top_outputs [get_ports -filter "direction == output" {job_* bist_* scan_out*}]
set_input_delay {*}$core_outside -max 300 $top_inputs
set_input_delay {*}$core_outside -min 0 $top_inputs
set_output_delay {*}$core_outside -max 300 $top_outputs
set_output_delay {*}$core_outside -min 0 $top_outputs

# TAP segment and test_mode (from the TAP's TESTCTL register) at 9 ns each way, so that 2 ns of the tck period
# remain for the combinational bypass from tap_tdi to tap_tdo
set tap_inputs [get_ports {tap_sel tap_capture tap_shift tap_tdi test_mode}]
set_input_delay {*}$test_outside -max 9000 $tap_inputs
set_input_delay {*}$test_outside -min 0 $tap_inputs
set_output_delay {*}$test_outside -max 9000 [get_ports tap_tdo]
set_output_delay {*}$test_outside -min 0 [get_ports tap_tdo]
