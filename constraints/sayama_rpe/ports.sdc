# drivers and loads of the package and the controller
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# the partition ties these outputs (64-byte aligned request addresses, lengths of 127 and 1, and status bit 1,
# which only a third status would set), and its timing views give a tied pin no arc, so the values are stated here
set_case_analysis 0 [get_pins {*/ch_req_addr[0] */ch_req_addr[1] */ch_req_addr[2] */ch_req_addr[3] */ch_req_addr[4] */ch_req_addr[5] */job_done_status[1]}]
# request lengths are 127 or 1, so bit 0 is tied high in the partition
set_case_analysis 1 [get_pins {*/ch_req_len[0]}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]
set test_outside [at_mean_arrival tck]

# channel streams and demand hits
set channel_inputs [get_ports -filter "direction == input" ch*]
set channel_outputs [get_ports -filter "direction == output" ch*]
set_input_delay {*}$core_outside -max 400 $channel_inputs
set_input_delay {*}$core_outside -min 0 $channel_inputs
set_output_delay {*}$core_outside -max 400 $channel_outputs
set_output_delay {*}$core_outside -min 0 $channel_outputs

# job and completion streams
set job_inputs [get_ports -filter "direction == input" job_*]
set job_outputs [get_ports -filter "direction == output" job_*]
set_input_delay {*}$core_outside -max 500 $job_inputs
set_input_delay {*}$core_outside -min 0 $job_inputs
set_output_delay {*}$core_outside -max 500 $job_outputs
set_output_delay {*}$core_outside -min 0 $job_outputs

# scan channels and enable, from the tester through the south pads
set_input_delay {*}$core_outside -max 500 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -max 500 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# AHB-Lite
set bus_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set bus_outputs [get_ports {hreadyout hrdata* hresp}]
set_input_delay {*}$fabric_outside -max 900 $bus_inputs
set_input_delay {*}$fabric_outside -min 0 $bus_inputs
set_output_delay {*}$fabric_outside -max 900 $bus_outputs
set_output_delay {*}$fabric_outside -min 0 $bus_outputs

# TAP; tdo changes on the falling edge and is sampled one period later
set_input_delay {*}$test_outside -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$test_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$test_outside -clock_fall -max 10000 [get_ports tdo]
set_output_delay {*}$test_outside -clock_fall -min 0 [get_ports tdo]
