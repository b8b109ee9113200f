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
set_input_delay {*}$core_outside -max 500 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_output_delay {*}$core_outside -max 500 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# In the 1 GHz modes the scan_in ports are timed from the clock's edge, without a reference pin, because OpenSTA
# adds the reference register's clock arrival to the port's arrival even under -ignore_clock_latency, and the
# bound below on the hop into hclk would then count the tree twice. For the hold checks the early arrival is
# the registers' mean clock arrival under the early derate. Shift and capture, where the tester drives these
# ports, keep the reference pin.
if {$sdc_mode in {shift capture}} {
  set_input_delay {*}$core_outside -max 500 [get_ports scan_in*]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
} else {
  # the flow's repair sessions hold the slow and fast corners, where the fast one's mean serves the hold checks
  if {[catch {mean_clock_arrival clk} scan_in_early]} {
    set scan_in_early [mean_clock_arrival clk fast]
  }
  set_input_delay -clock clk -max 500 [get_ports scan_in*]
  set_input_delay -clock clk -min [expr {$early_derate * $scan_in_early}] [get_ports scan_in*]
}

# The scan channels carry data only while scan_en is high. The modes at 1 GHz hold scan_en low, so the tester
# neither drives scan_in nor samples scan_out there, and each top scan_in port and each partition's scan_in
# reaches nothing but the SI pin of its chain's first flop, whose SE is on scan_en, while each scan_out port's
# net feeds the port alone (check_scan.py, item scan/isolated, proves this on each level's database). The
# lockup latches at the partitions' chain ends launch on the falling edge, which makes these half-cycle paths
# in those modes only. Their hold checks stay. The synthesized netlist has no chains yet (its scan ports are
# tied), so the exceptions start with the scan flops.
if {$sdc_mode in {func bist tap} && [llength [get_cells -quiet -filter "ref_name =~ SDFH*" *]] > 0} {
  set partitions [get_cells -filter "ref_name == rpe_partition" *]
  set partition_scan_inputs [get_pins -of_objects $partitions -filter "name =~ scan_in*"]

  # A partition's scan_in pins end these paths where the partition is a block. Flat timing links it as a module,
  # where they are hierarchical pins that OpenSTA takes only in -through, so the paths are named through them.
  if {[get_property [lindex $partitions 0] is_hierarchical]} {
    set into_partition -through
  } else {
    set into_partition -to
  }

  # a top scan_in port reaches only its first flop's SI, which SE at 0 ignores
  set_false_path -setup -from [get_ports scan_in*] -to [get_clocks clk]
  # the tester samples scan_out only while scan_en is high
  set_false_path -setup -to [get_ports scan_out*]
  # a partition's scan_in reaches only its first flop's SI, which SE at 0 ignores
  set_false_path -setup -from [get_clocks clk] $into_partition $partition_scan_inputs

  # A top chain that starts on hclk takes its scan_in, timed on clk, across to hclk. The hop keeps the crossing's
  # bound of one core period instead of a false path, which would override that bound and leave it unbounded.
  set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks hclk]
  # A top chain that ends on hclk hands over through its lockup latch to a partition's chain on clk. The hop
  # keeps the crossing's bound of one core period for the same reason.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] $into_partition $partition_scan_inputs
}

# the kit's limit on every net, the partitions' output pins included, whose timing views carry none
set_max_transition 320 [current_design]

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
