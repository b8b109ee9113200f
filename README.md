# Sayama-RPE

Sayama-RPE is the in-page repacking engine of a server CPU's memory-compression
controller. When a compressed line outgrows its slot and the page has no spare room
left, the engine reads the 4 KB page from its DDR5 channel, moves every slot to its
new offset, writes the page and its metadata back and reports completion. Eight
identical partitions `rpe_partition`, one per channel, each hold a fill and drain
sequencer, a prefix-sum unit, a 32-byte mover, a demand-hit port, a metadata cache
and ten SRAM macros. The top `sayama_rpe` holds the job queue, AHB-Lite registers,
an IEEE 1149.1 TAP and the BIST sequencer. The target is ASAP7 at 1.0 GHz.

![sayama_rpe in GDS: eight partitions in two columns under the M8 and M9 supply mesh (top-route-12)](runs/top-route-12-gds.png)

## Targets and results

Timing figures marked "flow" are OpenROAD's own at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 30 ps uncertainty; those marked "sign-off" come from the
whole `signoff` runs recorded in `runs/signoff.csv`. They rest on the SRAMs'
typical-only timing model. The partition's layout figures are of run
partition-route-11, the partition rebuilt from an empty build folder, whose whole sign-off
run gave **SIGNOFF PASS** (29 groups passed) with every recorded figure equal to
partition-route-10's (`runs/partition-route-11.rst`). The top's are of top-route-12
(top-route-10's routed database, a two-tier clock tree with a shared stem on
partition-route-11's views, repaired after routing by threshold swaps and an insertion
stage with a reroute of the nets it touches; `runs/top-route-12.rst`), and of its whole
sign-off run as far as it had reported at this landing; `runs/signoff.csv` still holds
top-route-10's whole run for the top.

| target | specification | measured | run |
|---|---|---|---|
| page time without hits, 32-byte mover | at most 450 cycles | 366 cycles | bench run `workload`, `make check-targets` |
| demand-hit first beat | within 8 cycles | 6 cycles, worst of 3,345 responses over 12 runs | bench, `make check-targets` |
| BIST on all 80 macros, RTL | within 40,000 core cycles | 1,520 cycles from the TAP start, with the TAP sequence files replayed | bench run `bist`, partition-route-6 sign-off |
| BIST on all 80 macros, netlist | within 40,000 core cycles | 1,520 core cycles on the final netlists of both levels together | `make bist-netlist`, partition-route-6 and top-route-4 |
| partition cells | about 24,000 | 35,974 standard cells in the final database, fill and taps left out (32,569 after synthesis) | partition-route-7, sign-off and `make check-targets` |
| top cells | about 14,000 | 29,619 in the final database, 7,133 of them port buffers | top-route-4 sign-off |
| SLVT share | at most 32% of cells | 15.5% in the partition, 5.5% at the top | partition-route-7, top-route-4 |
| partition utilization | 54% | 55% after placement, 58% final (over the 57% bound) | partition-route-11 |
| partition outline | near 1.3:1 | 160.2 x 123.7 um, 1.30:1 (19,806 um2, goal 19,810) | partition-route-7 sign-off |
| top outline | near 1.4:1 | 378.3 x 541.6 um, 1.43:1 | top-route-4 sign-off |
| channels between partitions | at most 12 um | 12 um and 10.8 um | top-route-2 |
| scan chains | 16 per partition, 8 at the top, within 2% | 16 chains of 324 flops per partition (restitched by leaf after the tree); 8 top channels of 5,660 to 5,661 flops, each flushed end to end in simulation of the final netlists | partition-route-6, top-route-4, `make scan-sim` |
| clock arrival between levels | within 60 ps | partitions +49.2 to +78.3 ps from the top's launch registers (0, 1, 4 and 5 over) | top-route-12, `make check-clocks-top` on the flow's final extraction |
| partition timing at 1 GHz | no setup or hold miss | met in every mode and corner in the partition's own sign-off (slack 90 of 90): setup +5.6 ps at `ch_wr_data[236]` (slow), hold +3.6 ps at `ch_rd_data[131]` (fast); missed in flat timing with the top, setup -33.3 ps at the slow corner on paths into the partitions (next row) | partition-route-11 sign-off; `make flat-timing` with top-route-12 |
| top timing at 1 GHz | no setup or hold miss | met in every mode and corner in the top's own sign-off (slack 90 of 90): setup +5.05 ps (slow), hold +4.92 ps (fast); one pin over the 320 ps slew limit (`wire8516/A`, 329.3 ps at the slow corner); missed in flat timing of both levels, setup -33.3 ps at the slow corner in func, bist and tap (154 endpoints, worst `ch7_hit_req_page[10]` into partition 7's hit port), hold met | top-route-12 sign-off; `make flat-timing FLAT_SOURCE=flow` with partition-route-11 (`signoff/pending`, flat_timing) |
| routing | no violation | partition 0 after eight passes, top 0 after five | partition-route-7, top-route-4 and top-route-5 |
| GDS | both levels | both written, the partitions merged into the top's; the fakeram macros are empty in the kit | partition-route-6, top-route-4 |
| static IR drop, partition's share | 0.5% | 0.33% on VDD and on VSS | partition-route-11 sign-off |
| static IR drop, top's share | 1.9% at the heavier load | 1.38% on VDD and 1.41% on VSS, with the M8 and M9 pairs 6.25 um apart and each bump fed under its pad | top-route-10, -11 and -12 sign-off |
| coverage, both levels | 90% of lines and branches | the check passes at both levels (partition 100% of lines, 99.7% of branches) | partition-route-6, top-route-4 sign-off |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 in the partition, 29 of 30 and 18 of 20 at the top | partition-route-6, top-route-4 sign-off |

## Status

The RTL is frozen (see the specification's section RTL freeze, which lists the
changes made after it), and the design is not signed off. Every item that fails is
listed in `signoff/pending` with its figure and cause.

The partition is signed off: the whole `signoff` run of partition-route-11 (a rebuild
from an empty build folder on a new machine, equal to partition-route-10 at every stage)
gave SIGNOFF PASS with 29 groups passed, slack met in every mode and corner (setup +5.6 ps
at `ch_wr_data[236]` at the slow corner, hold +3.6 ps at the fast), every slew and
capacitance limit met, port skew within 50 ps at every corner, and the drop at 0.33%.
Sign-off's parasitics of the partition equal the flow's final extraction line for line.
The partition's own utilization check still fails at 58% against 54 +- 3%.

The top is not signed off. top-route-12 (`runs/top-route-12.rst`) ran the insertion
stage after routing again on top-route-11's swapped database (top-route-10's routed
database). In top-route-11 that stage's `repair_design` had worked on wire load models
(no parasitics on the nets whose pins change, EST-0027) and put a buffer 172 um from its
load; it now places a repeater halfway along each wire near the slew limit on the
extraction, or in the channel beside the partition the wire crosses, and takes hold
cells on the shift and capture constraints for the paths that only the tester's clocking
times. Its whole sign-off run (`-j 12 --record`; every group but faults had reported at this
landing, so it has no verdict here and no row of its own in `runs/signoff.csv`) met every setup, output and
hold item of every mode and corner (slack 90 of 90: setup +5.05 ps at the slow corner,
hold +4.92 ps at the fast, shift and capture included) and every clock item, with IR
(1.38% and 1.41%), DRC, LVS, constrained, levels and the other groups passing. One pin stays over
the 320 ps slew limit, `wire8516/A` at 329.3 ps, at the end of a wire that crosses
partition 2 from channel to channel, where no repeater point outside the partitions lies
within 1.4 times the direct path (three attempts, `signoff/pending`). The run's slack
group failed only on its pending row, which nothing failed under any more and which is
now gone. top-route-11's run had left hold 6.1 ps short in shift and capture and two slew
pins (466.5 ps); top-route-10's, setup -10.2 ps, hold -9.9 ps and six slew pins.

The global-route stage's closing incremental route ended with congestion at the top in
top-route-9 and in every run of top-route-10 (GRT-0116, stopping the stage), with and
without the hub and the top's own repairs; the top now leaves it to detailed routing
(`::grt_allow_congestion`), which ended at 0 violations after five passes.

Open besides what `signoff/pending` lists:

- The partition's repair after routing is limited to threshold swaps; the top's adds
  cells with a reroute of the nets they touch, which works only when the session reads
  its parasitics from a file: with an extraction in the same session, detailed routing
  routed every net again (440,639 violations after 30% of its first pass in
  top-route-11's trial, as partition-route-5's reroute had).
- Of the layout review's findings (C1 to C9), the partition's reset register of C5 and
  the top's constraint fixes C1 and C2 have planted faults. C1's was seen to fail
  (setup/shift/SS -604.5 ps on top-route-10); C2's fails 3 of
  `constrained`'s 40 items on top-route-11 (`--only constrained` on a patched copy; its
  first version kept the false paths on `clk` only, which left the hops bounded, and was
  not caught in top-route-10's whole run). The select of C4 shows
  only in timing of a layout, and the rest are flow fixes (design review, Faults for rows
  C1 to C9).
- The top's registers are clocked about 810 to 850 ps after `clk` at the slow corner
  (the trunk's goal was 846.9 ps in top-route-7, 811.9 ps in top-route-8 and 858.5 ps in
  top-route-10 on the tree stage's estimate, and the routed mean is 761.5 ps), because
  every target is delayed to the latest partition, whose pin is about 830 um of channel
  from the `clk` port in the south-west corner.
- A port path whose budget counts from a reference register's clock gets no
  reconvergence credit for the derates on its clock paths (0.0 on every such path of the
  top's global-route reports), so the trunk's shared stem helps only register-to-register
  paths. The channel inputs' window of setup and hold at `ch_rd_valid`, the pin that
  binds them, was 4.5 to 66.9 ps without the hub and 7.1 to 22.7 ps with it on the tree
  stage's estimate; the partition's view gives that pin a setup arc of 140.9 ps at the
  slow corner and a hold arc of up to 116.8 ps at the fast one, which with those derates
  leaves the window narrow (reasoned from the arcs, not traced inside the partition).
