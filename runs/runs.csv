run,date,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow (GCells),DRC count,area (um2),cells
partition-place-1,2026-12-20,rpe_partition,placement (picture failed),-100.6,-100.6,-7.3,0,not routed,10344.6,32045
partition-place-2,2026-12-20,rpe_partition,placement and abstract,92.5,0.0,-7.4,16,not routed,10423.7,32336
top-place-1,2026-12-20,sayama_rpe,global placement (stopped by check_setup),-2585.7,-5332.6,not measured,not run,not routed,not measured,not measured
partition-place-3,2026-12-20,rpe_partition,placement and abstract,103.0,0.0,-7.3,6,not routed,10351.9,31412
top-place-2,2026-12-20,sayama_rpe,placement,-2701.0,-4643.1,29.8,820,not routed,149260.8,19040
top-place-3,2026-12-20,sayama_rpe,placement,-2432.4,-3181.6,20.8,820,not routed,149261.0,19040
partition-place-4,2026-12-20,rpe_partition,placement and abstract,103.0,0.0,-7.3,6,not routed,10351.9,31412
top-place-4,2026-12-20,sayama_rpe,placement,-2327.1,-2334.6,19.6,410,not routed,149217.9,18918
mover-width,2026-12-20,rpe_partition,synthesis and bench at MOVER_BYTES 16 and 24,not timed,not timed,not timed,not run,not routed,not measured,31536 (16) and 30805 (24)
partition-place-5,2026-12-20,rpe_partition,placement,72.6,0.0,-7.3,not measured,not routed,10354.5,31465
top-place-5,2026-12-20,sayama_rpe,placement,-21.0,-21.0,40.3,1921,not routed,161358.7,19454
top-region,2026-12-21,sayama_rpe,placement with regions (two trials),not meaningful (placed views),not meaningful,not measured,21377 and 9921,not routed,not measured,19060
partition-route-1,2026-12-21,rpe_partition,detailed routing (20 violations after pass 7; not ended at landing),-104.9 (after the tree; placement parasitics),-545.6,-19.4,0,13916 after the router's first pass,10850.0 (cells and macros after the tree),36758
partition-route-2,2026-12-21,rpe_partition,detailed routing (20 violations after pass 6; database lost to a script edit),-104.9 (after the tree; placement parasitics),-545.6,-19.4,0,20 after pass 6,not written,36758
top-trial-cts,2026-12-21,sayama_rpe,global routing; detailed routing stopped in its first pass,-306.0 (global route; before the scan-port constraints),-19971.6,-127.6,0 (2356 after placement),4314 at 80% of the first pass,not measured,25607
partition-route-3,2026-12-21,rpe_partition,GDS and final views,see runs/signoff.csv,see runs/signoff.csv,see runs/signoff.csv,0,20,10935.0 (final stage; cells and macros),36758
top-route-1,2026-12-21,sayama_rpe,GDS,-2.0 (placed; ideal clocks),-8.6,-171.4 (after the tree; scan_en paths),0,0,162346.0 (final stage; partitions included),25651
partition-route-4,2026-12-21,rpe_partition,GDS and final views (final from the routed database; ECO stage stopped),-308.6 (sign-off),-19500 (sign-off),-46.8 (sign-off),0,18,11165 (final stage; cells and macros),38223
top-route-2,2026-12-21,sayama_rpe,GDS (final from the routed database; ECO stage stopped),-184.8 (sign-off),-5119 (sign-off),-110.5 (sign-off),0,0,162368 (final stage; partitions included),25861
partition-route-5,2026-12-21,rpe_partition,GDS and final views (ECO stage: threshold swaps),+7.3 (sign-off),0 (sign-off),-0.9 (sign-off),0,0,11049 (final stage; cells and macros),36522
top-route-3,2026-12-21,sayama_rpe,GDS (on the partition's clock-tree views; ECO stage: threshold swaps; no sign-off run),-52.2 (flow; final),-3138.4 (flow),-128.5 (flow; final),0,4,162231 (final stage; partitions included),22921
partition-trial-grt,2026-12-22,rpe_partition,global route (trials A to C),-340.7 to +5.4 (global route; after repair),not measured,-42.4 to +10.6 (global route),0,not routed,11027 to 11036 (B and C; cells and macros),not measured
partition-route-6,2026-12-22,rpe_partition,GDS and final views (ECO stage: 60 threshold swaps),+8.1 (sign-off),0 (sign-off),+2.1 (sign-off),0,0,11036 (final stage; cells and macros),35785
top-route-4,2026-12-22,sayama_rpe,GDS on the partition's clock-tree views (ECO stage: 118 threshold swaps); sign-off with partition-route-6's final views,-115.7 (sign-off; outputs),-2989.3 (flow; final),-123.3 (sign-off; shift),0,0,162881 (final stage; partitions included),29619
partition-route-7,2026-12-22,rpe_partition,GDS and final views (ECO stage: 17 port-skew and 49 setup threshold swaps),+22.7 (sign-off),0 (sign-off),+1.4 (sign-off),0,0,11064 (final stage; cells and macros),35974
top-route-5,2026-12-23,sayama_rpe,GDS on the partition's clock-tree views (ECO stage: 28 port-skew and 74 setup threshold swaps); sign-off with partition-route-7's final views still in DRC at landing,-103.2 (sign-off; slow),not measured at sign-off,-90.7 (sign-off; shift),0,0,162877 (final stage; partitions included),not counted
partition-route-8,2026-12-23,rpe_partition,GDS and final views (ECO stage: 19 port-skew and 17 setup threshold swaps); whole sign-off run not ended at landing,+21.8 (flow; final),0.0 (flow; final),+5.3 (flow; final),0,0,11058 (final stage; cells and macros),35927
top-route-6,2026-12-23,sayama_rpe,detailed routing at landing (on partition-route-7's final views; three corners),-168.9 (flow; global route),not measured,-126.7 (flow; global route),0,in detailed routing,162886 (global-route stage; partitions included),not counted
partition-route-9,2026-12-23,rpe_partition,GDS and final views (from the global-route stage on partition-route-7's clock-tree database; ECO stage: 19 port-skew and 11 setup threshold swaps); whole sign-off run SIGNOFF FAIL on hold,+5.6 (sign-off; outputs),0 (sign-off),-1.06 (sign-off; fast),0,0,11061 (final stage; cells and macros),not counted
top-route-7,2026-12-23,sayama_rpe,GDS on partition-route-9's final views (two-tier clock tree; ECO stage: 12 port-skew and 84 setup threshold swaps); whole sign-off run SIGNOFF FAIL (not recorded),-38.9 (sign-off; slow),-199.6 (sign-off; slow),-50.3 (sign-off; shift),0,0,162850 (final stage; partitions included),not counted
partition-route-10,2026-12-23,rpe_partition,GDS and final views (ECO stage on partition-route-9's routed database: 19 port-skew; 11 setup and 3 hold threshold swaps); whole sign-off run SIGNOFF PASS,+5.6 (sign-off; outputs),0 (sign-off),+3.6 (sign-off; fast),0,0,11061 (final stage; cells and macros),not counted
top-route-8,2026-12-23,sayama_rpe,GDS on partition-route-10's final views (partitions skewed by port paths; hold by mode at global route; ECO: 229 threshold swaps incl. 109 for hold and 18 for slew); sign-off of slack and electrical only,-35.0 (sign-off; slow),-1249 (sign-off; slow),-43.9 (sign-off; shift),0,0,162869 (final stage; partitions included),not counted
top-route-9,2026-12-23,sayama_rpe,global route stopped on GRT-0116 (channel inputs unbuffered; change taken back),-94.8 (flow; before global-route repair),-3681.6 (flow; before repair),-113.0 (flow; before repair),0 (first route),not routed,not measured,not counted
partition-route-11,2026-12-24,rpe_partition,GDS and final views from an empty build folder (every stage; same figures as partition-route-10); whole sign-off run SIGNOFF PASS,+5.6 (sign-off; outputs),0 (sign-off),+3.6 (sign-off; fast),0,0,11061 (final stage; cells and macros),not counted
top-route-10,2026-12-24,sayama_rpe,GDS on partition-route-11 final views (trunk with a hub; test-mode hold with the 1 GHz paths held out; ECO: 127 threshold swaps); sign-off of slack electrical and constrained only,-10.2 (sign-off; slow),-47.6 (sign-off; slow; func inputs and outputs),-9.9 (sign-off; fast),0 (first route; the closing incremental route ended with congestion),0 (detailed route; sign-off drc not run),162870 (final stage; partitions included),not counted
top-route-11,2026-12-24,sayama_rpe,GDS from top-route-10's routed database (ECO with the SDC read after the extraction and clock swaps; insertion of 36 cells with a reroute of 79 nets; ECO again); whole sign-off run (every group but faults; not recorded),+4.96 (sign-off; slow),0 (sign-off; func),-6.1 (sign-off; fast; shift and capture only; func +6.68 in the flow),0 (top-route-10's route),0 (insertion reroute; sign-off drc pass),162873 (final stage; partitions included),not counted
top-route-12,2026-12-24,sayama_rpe,GDS from top-route-11's swapped database (insertion stage again: slew repeaters on the extraction instead of repair_design and hold cells for shift and capture; 17 cells added and 39 nets rerouted; ECO again); whole sign-off run (every group but faults reported at landing),+5.05 (sign-off; slow),0 (sign-off),+4.92 (sign-off; fast; every mode),0 (top-route-10's route),0 (insertion reroute; sign-off drc pass),162872 (final stage; partitions included),not counted
partition-route-12,2026-12-25,rpe_partition,GDS and final views on the repaired RTL (bist_idle without the hit term) from an empty build folder; insertion after routing tried twice and stopped on DRT-1231; whole sign-off run SIGNOFF FAIL (slack clocks electrical),+5.0 (sign-off; outputs),0 (sign-off),-18.9 (sign-off; fast),0,0,11182 (final stage; cells and macros),37088 (final; standard cells)
top-route-13,2026-12-25,sayama_rpe,global route on partition-route-12's views and the repaired RTL; stopped at 50% of the first detailed-routing pass,-72.1 (flow; after global-route repair),-933.4 (flow),-72.8 (flow; fast; ch4_req_ready into partition 4),0,not routed,162865 (global-route stage),29989 (global-route stage)
partition-route-13,2026-12-25,rpe_partition,GDS and final views from partition-route-12's swapped database (insertion: one clock leaf net split into groups of about eight; a slew repeater and hold cells; 15 cells added and 432 nets rerouted; 0 violations after six passes; swaps again); whole sign-off run SIGNOFF PASS,+8.53 (sign-off; slow; ch_wr_data[227]),0 (sign-off),+7.83 (sign-off; fast),0 (partition-route-12's route),0 (insertion reroute; sign-off drc pass),11183 (final stage; cells and macros),37103 (sign-off; placed cells)
top-route-14,2026-12-25,sayama_rpe,"GDS and views on partition-route-13's views and the repaired RTL (floorplan and placement of top-route-13 kept); insertion after routing run six times (twice stopped on DRT-1231, port buffer and cell pairs for hold, 19 cells added, 0 violations after four passes); swaps again; whole sign-off run: setup and slew items open, drc passed, faults not reported at landing",-4.69 (sign-off; slow; ch4_req_ready into partition 4),-5.57 (sign-off; func),met (sign-off; every mode; +5.28 in the flow),0 (top-route-14 route),0 (insertion reroute; sign-off drc pass),162873 (final stage; partitions included),30051 (check-layout-top; standard cells)
top-route-15,2026-12-25,sayama_rpe,"GDS and views on partition-route-13's views and the repaired RTL, from top-route-14's swapped routed database: insertion again with a buffer beside partition 4's clock pin (0 violations after four passes), boundary swaps (1,055 cells), a late stage with two clock driver swaps and a slew repeater (0 violations after five passes); whole sign-off run: slack 90 of 90, drc, lvs and every group but electrical passed (wire8272/A 455.3 ps), faults not reported at the time of writing",+3.04 (sign-off; slow; ch4_req_ready into partition 4),0 (sign-off),+7.64 (sign-off; fast; ch4_hit_req_valid into partition 4),0 (top-route-14 route),0 (late-stage reroute; sign-off drc pass),162874 (final stage; partitions included),30054 (check-layout-top; standard cells)
