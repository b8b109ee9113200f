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

# The scan channels carry data only while scan_en is high. The modes at 1 GHz hold scan_en low, and there
# each scan_in port reaches nothing but the SI pin of its chain's first flop, through buffers, while each
# scan_out port is driven by its chain's lockup latch alone (check_scan.py, item scan/isolated, proves both on
# the database; at the top, a partition's scan_out feeds only the next chain's SI or a top scan_out port).
# Their setup checks go in those modes only, and the hold checks stay. The synthesized netlist has no chains
# yet (its scan ports are tied), so the exceptions start with the scan flops. The timing views keep the ports'
# arcs, because the top sets its own exceptions on them.
set timing_view [expr {[info exists ::sdc_timing_view] && $::sdc_timing_view}]
if {$sdc_mode in {func bist tap} && !$timing_view && [llength [get_cells -quiet -filter "ref_name =~ SDFH*" *]] > 0} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}

# TAP segment and test_mode (from the TAP's TESTCTL register) at 9 ns each way, so that 2 ns of the tck period
# remain for the combinational bypass from tap_tdi to tap_tdo
set tap_inputs [get_ports {tap_sel tap_capture tap_shift tap_tdi test_mode}]
set_input_delay {*}$test_outside -max 9000 $tap_inputs
set_input_delay {*}$test_outside -min 0 $tap_inputs
set_output_delay {*}$test_outside -max 9000 [get_ports tap_tdo]
set_output_delay {*}$test_outside -min 0 [get_ports tap_tdo]

# the kit's limit on every net, also after routing
set_max_transition 320 [current_design]
