name,figure,value
rpe_partition,bench_bist_cycles,1520
rpe_partition,bench_page_cycles,366
rpe_partition,bench_queue_wait,1068
rpe_partition,cell_area_um2,5095.2
rpe_partition,core_area_um2,19197.5
rpe_partition,die_area_um2,19805.9
rpe_partition,excepted_endpoints,206
rpe_partition,exceptions,11
rpe_partition,hold_slack_ns,0.007831
rpe_partition,max_delays_ns,1
rpe_partition,period_ns,1
rpe_partition,power_mw,58.2183
rpe_partition,setup_slack_ns,0.00853
rpe_partition,synth_cells,32516
rpe_partition,timed_endpoints,60708
rpe_partition,wire_length_um,443101
sayama_rpe,bench_bist_cycles,1520
sayama_rpe,bench_page_cycles,366
sayama_rpe,bench_queue_wait,1068
sayama_rpe,cell_area_um2,4061.08
sayama_rpe,core_area_um2,202925
sayama_rpe,die_area_um2,204908
sayama_rpe,excepted_endpoints,2092
sayama_rpe,exceptions,32
sayama_rpe,hold_slack_ns,-0.009901
sayama_rpe,max_delays_ns,23
sayama_rpe,period_ns,1
sayama_rpe,power_mw,477.012
sayama_rpe,setup_slack_ns,-0.010191
sayama_rpe,synth_cells,19096
sayama_rpe,timed_endpoints,78340
sayama_rpe,wire_length_um,635254
