# Sayama-RPE

Sayama-RPE is the in-page repacking engine of a server CPU's memory-compression
controller. When a compressed line outgrows its slot and the page has no spare room
left, the engine reads the 4 KB page from its DDR5 channel, moves every slot to its
new offset, writes the page and its metadata back and reports completion. Eight
identical partitions `rpe_partition`, one per channel, each hold a fill and drain
sequencer, a prefix-sum unit, a 32-byte mover, a demand-hit port, a metadata cache
and ten SRAM macros. The top `sayama_rpe` holds the job queue, AHB-Lite registers,
an IEEE 1149.1 TAP and the BIST sequencer. The target is ASAP7 at 1.0 GHz.

![sayama_rpe in GDS: eight partitions in two columns under the M8 and M9 supply mesh (top-route-7)](runs/top-route-7-gds.png)

## Targets and results

Timing figures marked "flow" are OpenROAD's own at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 30 ps uncertainty; those marked "sign-off" come from the
whole `signoff` runs recorded in `runs/signoff.csv`. They rest on the SRAMs'
typical-only timing model. The partition's layout figures are of run
partition-route-10, whose whole sign-off run gave **SIGNOFF PASS** (29 groups passed;
`runs/partition-route-10.rst`). The top's are of top-route-7 (a two-tier clock tree, on
partition-route-9's views), whose whole run gave SIGNOFF FAIL with
electrical, slack, clocks and levels open and IR failing only on its stale pending row
(`runs/top-route-7.rst`; not recorded into `runs/signoff.csv`, which holds top-route-4's
figures). top-route-8, on partition-route-10's views, reached GDS; only its slack and
electrical groups were run at sign-off (`runs/top-route-8.rst`).

| target | specification | measured | run |
|---|---|---|---|
| page time without hits, 32-byte mover | at most 450 cycles | 366 cycles | bench run `workload`, `make check-targets` |
| demand-hit first beat | within 8 cycles | 6 cycles, worst of 3,345 responses over 12 runs | bench, `make check-targets` |
| BIST on all 80 macros, RTL | within 40,000 core cycles | 1,520 cycles from the TAP start, with the TAP sequence files replayed | bench run `bist`, partition-route-6 sign-off |
| BIST on all 80 macros, netlist | within 40,000 core cycles | 1,520 core cycles on the final netlists of both levels together | `make bist-netlist`, partition-route-6 and top-route-4 |
| partition cells | about 24,000 | 35,974 standard cells in the final database, fill and taps left out (32,569 after synthesis) | partition-route-7, sign-off and `make check-targets` |
| top cells | about 14,000 | 29,619 in the final database, 7,133 of them port buffers | top-route-4 sign-off |
| SLVT share | at most 32% of cells | 15.5% in the partition, 5.5% at the top | partition-route-7, top-route-4 |
| partition utilization | 54% | 55% after placement, 58% final (over the 57% bound) | partition-route-10 |
| partition outline | near 1.3:1 | 160.2 x 123.7 um, 1.30:1 (19,806 um2, goal 19,810) | partition-route-7 sign-off |
| top outline | near 1.4:1 | 378.3 x 541.6 um, 1.43:1 | top-route-4 sign-off |
| channels between partitions | at most 12 um | 12 um and 10.8 um | top-route-2 |
| scan chains | 16 per partition, 8 at the top, within 2% | 16 chains of 324 flops per partition (restitched by leaf after the tree); 8 top channels of 5,660 to 5,661 flops, each flushed end to end in simulation of the final netlists | partition-route-6, top-route-4, `make scan-sim` |
| clock arrival between levels | within 60 ps | partitions +46.8 to +71.9 ps from the top's launch registers (6 and 7 over) | top-route-7, `make check-clocks-top` |
| partition timing at 1 GHz | no setup or hold miss | met in every mode and corner (slack 90 of 90): setup +5.6 ps at `ch_wr_data[236]` (slow), hold +3.6 ps at `ch_rd_data[131]` (fast) | partition-route-10 sign-off |
| top timing at 1 GHz | no setup or hold miss | setup -38.9 ps at `ch4_rd_valid` and -3.8 ps at outputs (slow), hold -31.3 ps (fast) and -50.3 ps in shift and capture | top-route-7 sign-off |
| routing | no violation | partition 0 after eight passes, top 0 after five | partition-route-7, top-route-4 and top-route-5 |
| GDS | both levels | both written, the partitions merged into the top's; the fakeram macros are empty in the kit | partition-route-6, top-route-4 |
| static IR drop, partition's share | 0.5% | 0.33% on VDD and on VSS | partition-route-10 sign-off |
| static IR drop, top's share | 1.9% at the heavier load | 1.38% on VDD and 1.41% on VSS, with the M8 and M9 pairs 6.25 um apart and each bump fed under its pad | top-route-7 sign-off |
| coverage, both levels | 90% of lines and branches | the check passes at both levels (partition 100% of lines, 99.7% of branches) | partition-route-6, top-route-4 sign-off |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 in the partition, 29 of 30 and 18 of 20 at the top | partition-route-6, top-route-4 sign-off |

## Status

The RTL is frozen (see the specification's section RTL freeze, which lists the two
changes made after it), and the design is not signed off. Every item that fails is
listed in `signoff/pending` with its figure and cause.

The partition is signed off: the whole `signoff` run of partition-route-10 (recorded in
`runs/signoff.csv`) gave SIGNOFF PASS with 29 groups passed, slack met in every mode and
corner (setup +5.6 ps at `ch_wr_data[236]` at the slow corner, hold +3.6 ps at
`ch_rd_data[131]` at the fast), every slew and capacitance limit met, port skew within
50 ps at every corner, and the drop at 0.33%. Its last hold miss (-1.06 ps in
partition-route-9, where the flow's extraction read +4.3 ps) was taken by threshold
swaps after routing: the repair after routing now swaps the data cells on the worst
hold path of each endpoint under 10 ps of hold to a slower threshold where setup keeps
its margin (`flow/scripts/hold_swap.tcl`). The partition's own utilization check still
fails at 58% against 54 +- 3%.

The top is not signed off. top-route-7 (`runs/top-route-7.rst`), the first top with the
two-tier clock tree (`flow/scripts/clock_trunk.tcl`: a tap with its own tree in each free
cell of the floorplan, and a trunk of repeaters along the channels to the taps and the
partitions), closed its global-route stage at -47.8/-4.9 ps (top-route-6: -168.9/-126.7)
and its final stage at -26.2/-37.1 ps on the flow's extraction. Its whole `signoff` run
gave SIGNOFF FAIL; every group passed but these:

- slack: setup -38.9 ps at the slow corner at `ch4_rd_valid` into partition 4 and
  -3.8 ps at outputs; hold -31.3 ps from `tms` (fast corner), -25.4 ps on chain hops, and
  -50.3 ps from `hresetn` in shift and capture;
- electrical: 11 pins over the 320 ps slew limit at the slow corner (424.2 ps worst);
- clocks: port skew met at every corner, clock slew 72.1 ps at one tck leaf (limit 60);
- levels: it read partition-route-9's failing run;
- IR: 1.38% on VDD and 1.41% on VSS, met (the group failed only on its stale pending
  row, now removed).

top-route-8 (`runs/top-route-8.rst`), on partition-route-10's views, skews each
partition's clock against the trunk's goal by what its port paths asked for in
top-route-7, repairs hold in the global-route stage with `scan_en` held at 0 and then on
the shift and capture constraints, and swaps thresholds after routing for slew and hold
as well. Sign-off's slack and electrical groups on it read setup -35.0 ps at
`ch4_rd_data[159]` into partition 4 (114 endpoints), outputs met, hold -37.2 ps on a
chain hop at the fast corner, -21.1 ps at the slow corner into `part_fail_q[5]`, -43.9 ps
from `hresetn` in shift and capture, and 6 pins over the slew limit (378.9 ps worst).
The offsets, set on the tree stage's placement estimate, did not carry to the routed
arrivals: partitions 1 to 3, clocked earlier there, came out later against the
reference register. top-route-9, which left the top's port buffer out of the channel
inputs, stopped at global route (`runs/top-route-9.rst`), and that change was taken
back.

Open besides what `signoff/pending` lists:

- The repair after routing is limited to threshold swaps: its reroute of a routed
  database took up every net's guide (runs/partition-route-5.rst), and hold swaps
  tried on the global-route database with placement parasitics broke setup
  (runs/partition-trial-grt.rst).
- Of the layout review's findings (C1 to C9), only the partition's reset register of
  C5 has a planted fault. The constraint fixes C1 and C2 and the select of C4 show
  only in timing of a layout, and the rest are flow fixes (design review, Faults for
  rows C1 to C9).
- The top's hold misses from `hresetn` and `rst_n` into their synchronizers in shift
  and capture (-50.3 and -10.0 ps in top-route-7) are timed by those modes alone. The
  global-route stage's repair on the shift and capture constraints reads them over the
  function's, and OpenSTA keeps the function's hold exceptions on the reset ports, so
  that repair does not see these paths.
- The top's registers are clocked about 810 to 850 ps after `clk` at the slow corner
  (the trunk's goal was 846.9 ps in top-route-7 and 811.9 ps in top-route-8), because
  every target is delayed to the latest partition, whose pin is about 830 um of channel
  from the `clk` port in the south-west corner.
- The top's channel port paths carry about 60 ps of derate pessimism (top-route-7),
  because their budgets count from a reference register whose insertion the capture
  path shares only at the trunk's root.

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
| `make eco-partition`, `make eco-top` | the repair after routing on the routed database's own extraction: threshold swaps only, which keep every wire, for the port registers' clock arrival (the clock cells of late ones one threshold faster, of early ones one slower), for slew, for setup and for hold (the data cells of endpoints under 10 ps of hold one threshold slower) |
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
