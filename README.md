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
typical-only timing model. The RTL was repaired after the layouts partition-route-11 and
top-route-12 (BIST under demand hits, a fabric reset during a `META_BASE` write, the
generation rule). The partition's layout figures are of partition-route-13, the
partition laid out again on that RTL (`runs/partition-route-13.rst`, on partition-route-12's
routed database), where the table says so, and of earlier runs where it names them. The top has not
been routed on the repaired RTL (top-route-13 was stopped in detailed routing,
`runs/top-route-13.rst`); the top's figures are of top-route-12, on the RTL of commit
54f9d58 and partition-route-11's views (`runs/top-route-12.rst`).

| target | specification | measured | run |
|---|---|---|---|
| page time without hits, 32-byte mover | at most 450 cycles | 366 cycles | bench run `workload`, `make check-targets` |
| demand-hit first beat | within 8 cycles | 6 cycles, worst of 3,345 responses over 12 runs | bench, `make check-targets` |
| BIST on all 80 macros, RTL | within 40,000 core cycles | 1,520 cycles from the TAP start, with the TAP sequence files replayed; under demand hits on every channel BIST's done shows 1,369 cycles after the stalled jobs are delivered | bench runs `bist` and `bist_hits`, partition-route-13 sign-off and `make function` |
| BIST on all 80 macros, netlist | within 40,000 core cycles | 1,520 core cycles, every fail bit clear, on partition-route-12's final netlist with the top's synthesized netlist; not run on final netlists of both levels of the repaired RTL (`signoff/pending`, gate_netlists) | `make bist-netlist` (`scripts/gate_run.py bist --top` the synthesized netlist) |
| partition cells | about 24,000 | 35,974 standard cells in the final database, fill and taps left out (32,569 after synthesis) | partition-route-7, sign-off and `make check-targets` |
| top cells | about 14,000 | 29,619 in the final database, 7,133 of them port buffers | top-route-4 sign-off |
| SLVT share | at most 32% of cells | 15.5% in the partition, 5.5% at the top | partition-route-7, top-route-4 |
| partition utilization | 54% | 58.3% final (over the 57% bound) | partition-route-13, `make check-layout-partition` |
| partition outline | near 1.3:1 | 160.2 x 123.7 um, 1.30:1 (19,806 um2, goal 19,810) | partition-route-7 sign-off |
| top outline | near 1.4:1 | 378.3 x 541.6 um, 1.43:1 | top-route-4 sign-off |
| channels between partitions | at most 12 um | 12 um and 10.8 um | top-route-2 |
| scan chains | 16 per partition, 8 at the top, within 2% | 16 chains of 324 flops per partition, each flushed end to end in simulation of partition-route-13's final netlist; 8 top channels of 5,660 to 5,661 flops in top-route-4, not checked on a top of the repaired RTL (`signoff/pending`, scan_top) | partition-route-13, `make check-scan-partition` and `make scan-sim`; top-route-4 |
| clock arrival between levels | within 60 ps | partitions +49.2 to +78.3 ps from the top's launch registers (0, 1, 4 and 5 over) | top-route-12, `make check-clocks-top` on the flow's final extraction |
| partition timing at 1 GHz | no setup or hold miss | partition-route-13 sign-off (SIGNOFF PASS): setup +8.53 ps (`ch_wr_data[227]`, slow), hold +7.83 ps (fast), port skew 29.5 ps (slow) against 50 ps, worst slew 299.4 ps; flat timing of partition-route-11 with top-route-12 (the RTL of 54f9d58) missed setup by 33.3 ps at the slow corner on paths into the partitions | partition-route-13 sign-off; `make flat-timing` with top-route-12 |
| top timing at 1 GHz | no setup or hold miss | met in every mode and corner in the top's own sign-off (slack 90 of 90): setup +5.05 ps (slow), hold +4.92 ps (fast); one pin over the 320 ps slew limit (`wire8516/A`, 329.3 ps at the slow corner); missed in flat timing of both levels, setup -33.3 ps at the slow corner in func, bist and tap (154 endpoints, worst `ch7_hit_req_page[10]` into partition 7's hit port), hold met | top-route-12 sign-off; `make flat-timing FLAT_SOURCE=flow` with partition-route-11 (`signoff/pending`, flat_timing) |
| routing | no violation | partition 0 after eight passes, top 0 after five | partition-route-7, top-route-4 and top-route-5 |
| GDS | both levels | both written, the partitions merged into the top's; the fakeram macros are empty in the kit | partition-route-6, top-route-4 |
| static IR drop, partition's share | 0.5% | 0.33% on VDD and on VSS | partition-route-13 sign-off |
| static IR drop, top's share | 1.9% at the heavier load | 1.38% on VDD and 1.41% on VSS, with the M8 and M9 pairs 6.25 um apart and each bump fed under its pad | top-route-10, -11 and -12 sign-off |
| coverage, both levels | 90% of lines and branches | the check passes at both levels (partition 100% of lines, 99.7% of branches) | partition-route-6, top-route-4 sign-off |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 in the partition, 29 of 30 and 18 of 20 at the top | partition-route-6, top-route-4 sign-off |

## Status

The design is not signed off. Every item that fails is listed in `signoff/pending` with
its figure and cause. The RTL is frozen; the specification's section RTL freeze lists
the changes made after the freeze, the last of them three repairs: `bist_idle` no longer
waits for demand hits, the AHB-to-core handshake raises its request two `hclk` edges
after taking the word and keeps the word through a fabric reset, and a fresh pack never
writes the generation of the page's last completion with status OK (controller rule 6).
Each has a bench test that fails without it (`bist_hits`, `ahb_reset` and
`generation_wrap`, and `make check-handshake` for the word's late bits) and a planted
fault in `tests/faults`.

The partition is signed off on the repaired RTL: partition-route-13
(`runs/partition-route-13.rst`) gave SIGNOFF PASS in a whole `signoff` run (`-j 6
--record`), 29 groups passed, the faults group catching 13 of 13 planted faults. It is
partition-route-12's routed database taken through the insertion stage after routing,
which split the one clock leaf net that came late (`clknet_4_4__leaf_clk_regs`, 22 leaf
buffers over about 30 um) and added a slew repeater and hold cells, then the threshold
swaps again. That closed partition-route-12's three misses (hold -18.9 ps, slew 345.7 ps,
port skew 54.4 ps): setup +8.53 ps, hold +7.83 ps, port skew 29.5 ps. Its utilization,
58.3%, is over the floorplan's bound (`signoff/pending`).

The top has not been laid out and signed off on the repaired RTL. top-route-13
(`runs/top-route-13.rst`) built it on partition-route-12's views and was stopped in
detailed routing, since those views carried the partition's hold miss into the top
(154.8 ps of hold asked at `ch_req_ready` at the fast corner). top-route-14
(`runs/top-route-14.rst`) rebuilt it from the clock tree on partition-route-13's views:
its detailed route ended at 0 violations and the swaps after routing at -4.92 ps (hold at
partition 4's `ch_rd_valid`). Its insertion stage's reroute stopped on a pin without
access (DRT-1231 at `u_job_queue.queue_job[1][108]/D`); the stage was started again with
that pin's net rerouted, and had not ended when this was written, so the top's final
stage and its sign-off have not run on the repaired RTL. The
top's figures in the table are of top-route-12 on the RTL of commit 54f9d58, whose whole
sign-off run met every slack item and left one slew pin (`wire8516/A`, 329.3 ps), with
flat timing of both levels 33.3 ps short of setup (`signoff/pending`).

The project's own checks on the repaired RTL: the partition's chain check and scan flush
pass on partition-route-13 (and on -12); BIST (1,520 core cycles) and the four-state reset
run passed on partition-route-12's final netlist with the top's synthesized netlist. The top's chain
check and scan flush, and both gate-level runs on final netlists of both levels, could
not be run, since the top has no final database yet (`signoff/pending`, scan_top and
gate_netlists).

Known weaknesses of the bench: the `sizes` run's check that a SIZE_ERROR job completes
within 32 cycles counts from the job's acceptance at the job port, so a job held in the
shared skid buffer behind a full channel queue fails it; it passes with the seed that
sign-off and CI use and fails with seeds 3 and 8 (4, 5, 8 and 10 on the RTL before the
repairs). `bist_hits` sees BIST's start only through `STATUS`, and `ahb_reset` never sees
the new value taken, since every reset in it lands before the request flag rises.

The global-route stage's closing incremental route ended with congestion at the top in
top-route-9 and in every run of top-route-10 (GRT-0116, stopping the stage), with and
without the hub and the top's own repairs; the top now leaves it to detailed routing
(`::grt_allow_congestion`), which ended at 0 violations after five passes.

Open besides what `signoff/pending` lists:

- The insertion stage's reroute works only when the session reads its parasitics from
  a file (with an extraction in the same session, detailed routing routed every net
  again: 440,639 violations after 30% of its first pass in top-route-11's trial). On
  partition-route-12 its reroute of 10 nets stopped on DRT-1231 at
  `u_prefix_sum.g_group[2].group_store[64]/D` in both trials; with the nets of the cells
  beside each new cell and the net on that pin routed again (432 nets in
  partition-route-13) it ended at 0 violations after six passes. Why the pin lost its
  access was not traced.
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

## Tools and commands

The project needs the installed `signoff` command (the sign-off tool), Verilator,
Icarus Verilog, Yosys with its built-in slang reader, OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform, KLayout, and Python 3. The protocol models need the Debian package
`rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command of CI, in three parallel lanes (a dry run of a188464 from a clean clone with an empty HOME passed 15 of 15 in 33 minutes beside a layout run; the longest lane places the partition and runs the early checks): reference model tests, vectors against their generator, `signoff` lock, design, bench and coverage at both levels, mutants at both levels, the target checks' bad-input cases, the handshake's late-word check, the partition through placement, `signoff --early` at both levels, and the floorplan and scan checks on the placed partition with the floorplan check's bad-input case; it ends with a line "N passed, N failed" |
| `make function` | `signoff run --only lock,design,bench` at both levels |
| `make mutants` | `signoff run --only mutants` at both levels |
| `make model` | the Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases` from `model/gen_cases.py` |
| `make place-partition`, `make place-top` | synthesis, floorplan and placement of each level |
| `make final-partition`, `make final-top` | each level through clock tree, repair on global-route parasitics (`make grt-partition`, `make grt-top`), detailed routing, the repair after routing, fill and GDS |
| `make eco-partition`, `make eco-top` | the repair after routing on the routed database's own extraction: threshold swaps only, which keep every wire, for the port registers' clock arrival (the clock cells of late ones one threshold faster, of early ones one slower), for slew, for setup and for hold (the data cells of endpoints under 10 ps of hold one threshold slower); the top's final stage then reads the insertion stage (`flow/scripts/eco_insert.tcl`: repeaters, hold cells and clock drivers, with a reroute of the nets they touch) and the swaps again; the partition's final stage reads its insertion stage too (`make insert-partition`: repeaters, hold cells and splits of late clock leaf nets) and the swaps again |
| `make check-handshake` | the AHB-to-core handshake alone in Icarus, with each request word bit up to 0.9 ns late and a fabric reset at each edge after a launch |
| `make abstract-cts`, `make abstract-partition` | the partition's views from its clock-tree database and from its final one (which the top is built on and timed with), each with the mean clock arrival at its port registers that the top's clock trunk aims at |
| `make handoff`, `make check-handoff`, `make check-handoff-bad` | the hand-off views of both levels under `build/handoff`, each view read back in a fresh tool session, and the read-back's bad-input case |
| `make signoff` | both levels to GDS, a whole `signoff` run at each, the hand-off views and the project's own checks (`make own-checks`); the top's flow starts from the partition's final views, the partition's run goes beside it, and the top's run beside the hand-off views |
| `make check-targets`, `make check-targets-bad` | the target checks that `signoff` does not measure, and their bad-input cases |
| `make flat-timing`, `make early-ir`, `make bumps` | flat timing of both levels (`FLAT_SOURCE=flow` reads each level's own extraction instead of sign-off's), the early drop run on the placed top, the bump map |
| `make gate`, `make gate-bad` | scan flush through every chain, the four-state reset run in Icarus and BIST on the netlists of the whole design, and their bad-input cases |

`build/` holds every result and is made again by `make`.

## Documents

- `doc/specification.rst`: the design, cycle budget, clocks, resets, modes, test, floorplan and budgets
- `doc/interface.rst`: ports, protocols and registers
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something

The protocol models in `model/murphi` (`make model`, results in `model/murphi/results.rst`)
check the order of demand hits, RETRY, MISS, the read fence, the page rewrite and the
completion on one channel and one partition, with two pages of three lines of at most two
units, a page of three rows and at most two jobs. They leave out the core reset and the
channel's part in it (controller rule 5), BIST, jobs with a size error, other channels,
and pages, lines, sizes and job counts larger than these. Those cases are left to the
bench, whose runs use full 4 KB pages of 64 lines on all eight channels. The runs
`resets` and `ordering` reset the core in mid-traffic, `bist` and `bist_jobs` run BIST,
`bist` then runs BIST again under demand hits on every channel (`bist_hits`), `ahb` then
cuts 16 `META_BASE` writes with `hresetn` (`ahb_reset`), `generation` then packs a page
afresh 256 times before its next job (`generation_wrap`), and `sizes` sends sizes of 0,
64 and 65 to 127. `doc/design_review.rst` lists the faults
that each run is shown to catch.
