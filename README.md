# Sayama-RPE

Sayama-RPE is the in-page repacking engine of a server CPU's memory-compression
controller. When a compressed line outgrows its slot and the page has no spare room
left, the engine reads the 4 KB page from its DDR5 channel, moves every slot to its
new offset, writes the page and its metadata back and reports completion. Eight
identical partitions `rpe_partition`, one per channel, each hold a fill and drain
sequencer, a prefix-sum unit, a 32-byte mover, a demand-hit port, a metadata cache
and ten SRAM macros. The top `sayama_rpe` holds the job queue, AHB-Lite registers,
an IEEE 1149.1 TAP and the BIST sequencer. The target is ASAP7 at 1.0 GHz.

![sayama_rpe in GDS: eight partitions in two columns under the M8 and M9 supply mesh (top-route-4)](runs/top-route-4-gds.png)

## Targets and results

Timing figures marked "flow" are OpenROAD's own at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 30 ps uncertainty; those marked "sign-off" come from the
whole `signoff` runs recorded in `runs/signoff.csv`. They rest on the SRAMs'
typical-only timing model. The partition's layout figures are of runs
partition-route-7 and partition-route-9, each with a whole sign-off run recorded
(partition-route-9: SIGNOFF FAIL, 27 groups passed, hold 1.06 ps short at one input
endpoint at the fast corner, every slew limit met; partition-route-8's run was cut before
its planted-fault group ended and is not recorded);
the top's are of
top-route-4, the last top with a recorded whole run.
top-route-5's whole run went through every check but stopped at the end of its session
before it wrote its verdict, so it is not recorded (its checks are in
`runs/top-route-5.rst`). top-route-6 routed to GDS without a sign-off run, and
top-route-7 (a two-tier clock tree, on partition-route-9's views) was in its final stage
at this landing (`runs/top-route-7.rst`).

| target | specification | measured | run |
|---|---|---|---|
| page time without hits, 32-byte mover | at most 450 cycles | 366 cycles | bench run `workload`, `make check-targets` |
| demand-hit first beat | within 8 cycles | 6 cycles, worst of 3,345 responses over 12 runs | bench, `make check-targets` |
| BIST on all 80 macros, RTL | within 40,000 core cycles | 1,520 cycles from the TAP start, with the TAP sequence files replayed | bench run `bist`, partition-route-6 sign-off |
| BIST on all 80 macros, netlist | within 40,000 core cycles | 1,520 core cycles on the final netlists of both levels together | `make bist-netlist`, partition-route-6 and top-route-4 |
| partition cells | about 24,000 | 35,974 standard cells in the final database, fill and taps left out (32,569 after synthesis) | partition-route-7, sign-off and `make check-targets` |
| top cells | about 14,000 | 29,619 in the final database, 7,133 of them port buffers | top-route-4 sign-off |
| SLVT share | at most 32% of cells | 15.5% in the partition, 5.5% at the top | partition-route-7, top-route-4 |
| partition utilization | 54% | 55% after placement, 57.6% final (over the 57% bound) | partition-route-7 |
| partition outline | near 1.3:1 | 160.2 x 123.7 um, 1.30:1 (19,806 um2, goal 19,810) | partition-route-7 sign-off |
| top outline | near 1.4:1 | 378.3 x 541.6 um, 1.43:1 | top-route-4 sign-off |
| channels between partitions | at most 12 um | 12 um and 10.8 um | top-route-2 |
| scan chains | 16 per partition, 8 at the top, within 2% | 16 chains of 324 flops per partition (restitched by leaf after the tree); 8 top channels of 5,660 to 5,661 flops, each flushed end to end in simulation of the final netlists | partition-route-6, top-route-4, `make scan-sim` |
| clock arrival between levels | within 60 ps | partitions -48.7 to +67.5 ps from the top's launch registers (6 and 7 over) | top-route-4, `make check-clocks-top` |
| partition timing at 1 GHz | no setup or hold miss | met in every mode (slack 90 of 90 items); flow's final extraction +21.8 ps setup and +5.3 ps hold | partition-route-8 sign-off and flow |
| top timing at 1 GHz | no setup or hold miss | setup -56.0 ps and -115.7 ps at outputs (slow), hold -102.7 ps (fast) | top-route-4 sign-off |
| routing | no violation | partition 0 after eight passes, top 0 after five | partition-route-7, top-route-4 and top-route-5 |
| GDS | both levels | both written, the partitions merged into the top's; the fakeram macros are empty in the kit | partition-route-6, top-route-4 |
| static IR drop, partition's share | 0.5% | 0.327% (2.29 mV) | partition-route-7 sign-off |
| static IR drop, top's share | 1.9% at the heavier load | 3.31% on VDD and 3.47% on VSS with one source point a bump (sign-off now gives M8 and M9 0.401 ohm a square); 2.40% and 2.86% with each bump fed under its pad; the M8 and M9 pairs are now 6.25 um apart, not yet read by sign-off | top-route-5 sign-off and an IR-only sign-off run on it |
| coverage, both levels | 90% of lines and branches | the check passes at both levels (partition 100% of lines, 99.7% of branches) | partition-route-6, top-route-4 sign-off |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 in the partition, 29 of 30 and 18 of 20 at the top | partition-route-6, top-route-4 sign-off |

## Status

The RTL is frozen (see the specification's section RTL freeze, which lists the two
changes made after it), and the design is not signed off. Every item that fails is
listed in `signoff/pending` with its figure and cause.

The partition's whole `signoff` run of partition-route-7 (recorded in
`runs/signoff.csv`) gave SIGNOFF OPEN with 27 checks passed, slack met in every mode and
corner (setup +22.7 ps, hold +1.4 ps), and two checks open:

- clocks: port registers up to 51.7 ps from their mean arrival at the fast corner
  (limit 50 ps), behind the hit port's response clock gate, whose mid-level clock net
  carries 69 ps of wire delay at every corner;
- electrical: one slew miss, the port `scan_out[13]` (338.0 ps), driven from 208 um.

partition-route-8 (`runs/partition-route-8.rst`) puts a repeater halfway along
`scan_out[13]`'s wire, and its repair after routing measures the port registers at each
corner. Its whole `signoff` run found port skew within 50 ps at every corner (the flow
reads +36.0 ps at the fast corner) and slack met in every mode, and left electrical
open: 21 pins over the slew limit at the slow corner (worst 366.2 ps), on long nets of
hold cells. The run's clocks group failed only on the pending row for port skew that
it found met, which is now removed. A double-width rule on the clock nets that feed
clock buffers, tried first, did not converge in detailed routing
(`runs/partition-trial-grt.rst`, trial D). The partition's own utilization check
fails at 57.6% against 54 +- 3%.

The top's drop of 3.31% (top-route-5) was traced to sign-off, which now gives M8 and M9
M7's 0.401 ohm a square, and to the bump map's single source point a bump. The bump
map now feeds each bump along its rail's straps under a 20 um pad (2.40% and 2.86% in an
IR-only run on top-route-5), and the M8 and M9 pairs stand 6.25 um apart instead of
12.5 um. top-route-6, the first top built on the partition's final views and repaired
at three corners, carries that grid. Its global-route repair reached +5.7 ps of setup,
and its hold misses at input ports come from clock repair buffers at the ends of long
leaf-level nets (`runs/top-route-6.rst`). Its final extraction read -91.8 ps of setup at
the partitions' outputs and -87.3 ps of hold from input ports, with the top's own
registers spread over 357 ps at the fast corner on its global-route parasitics. The
top's tree now has two tiers (`flow/scripts/clock_trunk.tcl`): a tap with its own tree
in each free cell of the floorplan, and a trunk along the channels to the taps and the
partitions. top-route-7 closed its global-route stage at -47.8/-4.9 ps (top-route-6:
-168.9/-126.7) and its repair after routing at -24.9/-36.8 ps.

The top (run top-route-4, built on the partition's clock-tree views and timed with its
final views) had a whole `signoff` run, also in `runs/signoff.csv`: SIGNOFF OPEN with
26 checks passed and four open. Slack misses at the channel ports of partitions 4 to 7
(setup -56.0 ps, -115.7 ps at outputs) and at input ports for hold (-102.7 ps from
`tms` at the fast corner, -123.3 ps from `rst_n` in shift and capture); electrical
misses at the `scan_out` ports (1.69 ns of slew); clocks miss on port skew (70.0 ps)
and one clock pin's slew; levels is open because the partition is not PASS. With clk
and hclk timed as one synchronous pair in shift and capture, and the hclk tree delayed
to clk's, setup in those modes is met (+522.8 ps, from -688.1 ps in top-route-3).

Open besides what `signoff/pending` lists:

- The repair after routing is limited to threshold swaps: its reroute of a routed
  database took up every net's guide (runs/partition-route-5.rst), and hold swaps
  tried on the global-route database with placement parasitics broke setup
  (runs/partition-trial-grt.rst).
- Of the layout review's findings (C1 to C9), only the partition's reset register of
  C5 has a planted fault. The constraint fixes C1 and C2 and the select of C4 show
  only in timing of a layout, and the rest are flow fixes (design review, Faults for
  rows C1 to C9).
- The top's shift-mode hold miss from `rst_n` into `core_rst_n` (-90.7 ps in top-route-5)
  is set by the capture clock, which comes 187 ps after the input delay's reference
  register through a repair buffer and a leaf on long wires at the west edge. The flow
  repairs hold in func only, and reading `shift.sdc` on top of `func.sdc` leaves func's
  hold exception on `rst_n` in force, so the flow cannot see this path that way.
- The top's registers are clocked about 870 ps after `clk` at the slow corner in
  top-route-7's tree stage, because every target is delayed to the latest partition,
  whose pin is about 830 um of channel from the `clk` port in the south-west corner.
- The top's port paths carry about 90 ps of derate pessimism, because their budgets
  count from a reference register whose 900 ps of insertion the capture path does not
  share (runs/top-route-4.rst).

Own checks on the final databases: scan chains pass at both levels (16 chains of 324
flops in the partition, 8 top channels of 5,660 to 5,661 flops), the layout check
passes at the top and fails only utilization in the partition, the clock arrival
between the levels fails for partitions 6 and 7, and the scan flush, the four-state
reset run and BIST on the netlists pass on partition-route-6 and top-route-4, and again
on partition-route-7 and top-route-5. Flat timing of top-route-5 with partition-route-7
now runs in every mode: setup -156.0 ps and hold -43.1 ps in func, bist and tap, and
hold -80.0 ps in shift and capture, with setup met there (`runs/top-route-5.rst`).
Flat timing of both levels on sign-off's parasitics (`make flat-timing`) gives setup
-152.3 ps and hold -86.4 ps in func, bist and tap, and fails in shift and capture,
where the constraints' pattern for TESTCTL's output also takes tie cells named after
that register (`signoff/pending`, row flat_timing).

## Tools and commands

The project needs the installed `signoff` command (the sign-off tool), Verilator,
Yosys with its built-in slang reader, OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform, KLayout, and Python 3. The protocol models need the Debian package
`rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command of CI, in three parallel lanes (a dry run of 3477512 from a clean clone with an empty HOME passed 14 of 14 in 30 minutes beside the sign-off runs, 12 minutes on an idle machine in the previous pass; the longest lane places the partition and runs the early checks): reference model tests, vectors against their generator, `signoff` lock, design, bench and coverage at both levels, mutants at both levels, the target checks' bad-input cases, the partition through placement, `signoff --early` at both levels, and the floorplan and scan checks on the placed partition with the floorplan check's bad-input case; it ends with a line "N passed, N failed" |
| `make function` | `signoff run --only lock,design,bench` at both levels |
| `make mutants` | `signoff run --only mutants` at both levels |
| `make model` | the Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases` from `model/gen_cases.py` |
| `make place-partition`, `make place-top` | synthesis, floorplan and placement of each level |
| `make final-partition`, `make final-top` | each level through clock tree, repair on global-route parasitics (`make grt-partition`, `make grt-top`), detailed routing, the repair after routing, fill and GDS |
| `make eco-partition`, `make eco-top` | the repair after routing on the routed database's own extraction: threshold swaps only, which keep every wire, for setup and for the port registers' clock arrival (the clock cells of late ones one threshold faster, of early ones one slower) |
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
and `sizes` sends sizes of 0, 64 and 65 to 127. `doc/design_review.rst` lists the faults
that each run is shown to catch.
