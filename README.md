# Sayama-RPE

Sayama-RPE is the in-page repacking engine of a server CPU's memory-compression
controller. When a compressed line outgrows its slot and the page has no spare room
left, the engine reads the 4 KB page from its DDR5 channel, moves every slot to its
new offset, writes the page and its metadata back and reports completion. Eight
identical partitions `rpe_partition`, one per channel, each hold a fill and drain
sequencer, a prefix-sum unit, a 32-byte mover, a demand-hit port, a metadata cache
and ten SRAM macros. The top `sayama_rpe` holds the job queue, AHB-Lite registers,
an IEEE 1149.1 TAP and the BIST sequencer. The target is ASAP7 at 1.0 GHz.

![sayama_rpe in GDS: eight partitions in two columns under the M8 and M9 supply mesh (top-route-3)](runs/top-route-3-gds.png)

## Targets and results

Timing figures marked "flow" are OpenROAD's own at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 30 ps uncertainty; those marked "sign-off" come from the
whole `signoff` runs recorded in `runs/signoff.csv`. They rest on the SRAMs'
typical-only timing model. The partition's layout figures are of run
partition-route-5 (the frozen RTL with its two changes after the freeze), the top's of
top-route-2 unless a row names top-route-3.

| target | specification | measured | run |
|---|---|---|---|
| page time without hits, 32-byte mover | at most 450 cycles | 366 cycles | bench run `workload`, `make check-targets` |
| demand-hit first beat | within 8 cycles | 6 cycles, worst of 3,345 responses over 12 runs | bench, `make check-targets` |
| BIST on all 80 macros, RTL | within 40,000 core cycles | 1,520 cycles from the TAP start, with the TAP sequence files replayed | bench run `bist`, partition-route-4 sign-off |
| BIST on all 80 macros, netlist | within 40,000 core cycles | 1,520 core cycles on the final netlists of both levels together | `make bist-netlist`, partition-route-4 and top-route-2 |
| partition cells | about 24,000 | 36,522 placed cells in the final database (32,569 after synthesis) | partition-route-5 sign-off |
| top cells | about 14,000 | 25,861 in the final database | top-route-2 |
| SLVT share | at most 32% of cells | the layout check passes at both levels | partition-route-5, top-route-2 |
| partition utilization | 54% | 55% after placement, 58.0% final (over the 57% bound) | partition-route-5 |
| partition outline | near 1.3:1 | 160.2 x 123.7 um, 1.30:1 (19,806 um2, goal 19,810) | partition-route-5 sign-off |
| top outline | near 1.4:1 | 378.3 x 541.6 um, 1.43:1 | top-route-2 |
| channels between partitions | at most 12 um | 12 um and 10.8 um | top-route-2 |
| scan chains | 16 per partition, 8 at the top, within 2% | 16 chains of 324 flops per partition (restitched by leaf after the tree); 8 top channels of 5,596 to 5,605 flops in top-route-2, each flushed end to end in simulation of the final netlists | partition-route-5, top-route-2, `make scan-sim` |
| clock arrival between levels | within 60 ps | partitions -37.9 to +63.2 ps from the top's launch registers (2 of 8 over) | top-route-3, `make check-clocks-top` |
| partition timing at 1 GHz | no setup or hold miss | setup +7.3 ps (slow), hold -0.9 ps at one SRAM input (fast) | partition-route-5 sign-off |
| routing | no violation | partition 0 after six passes, top 0 | partition-route-5, top-route-2 |
| GDS | both levels | both written; the fakeram macros are empty in the kit | partition-route-4, top-route-2 |
| static IR drop, partition's share | 0.5% | 0.327% (2.29 mV) | partition-route-5 sign-off |
| static IR drop, top's share | 1.9% at the heavier load | 0.96% on VDD and 1.02% on VSS at the bumps, with the partitions' power from their views (estimate) | top-route-2 sign-off |
| coverage, both levels | 90% of lines and branches | the check passes at both levels | partition-route-4, top-route-2 sign-off |
| mutants | 26 of 30 and 14 of 20 | the check passes at both levels | partition-route-4, top-route-2 sign-off |

## Status

The RTL is frozen (see the specification's section RTL freeze, which lists the two
changes made after it), and the design is not signed off. Every item that fails is
listed in `signoff/pending` with its figure and cause.

The partition (run partition-route-5) had a whole `signoff` run on its final layout,
recorded in `runs/signoff.csv`: SIGNOFF FAIL with 24 checks passed, where the two
failures were pending rows that the layout no longer needs (routing and IR, since
removed; a rerun of those two checks passes). Open are three checks:

- slack: setup is met in every mode (+7.3 ps in func, bist and tap at the slow
  corner), and hold misses by 0.9 ps at one SRAM input at the fast corner;
- electrical: 38 slew and 3 capacitance misses, all on or next to hold buffers that
  the repairs put in after their last electrical repair;
- clocks: port registers up to 58.9 ps from their mean arrival (limit 50 ps); the
  clock-tree stage balances only the registers that reach a port through buffers.

DRC (no marker), the LVS trace, equivalence, gate-level simulation, crossings, the IR
drop (0.327% against 0.5%), the die-area goal and the twelve planted faults pass. Its
own utilization check fails at 58.0% against 54 +- 3%.

The top was taken to GDS again (run top-route-3) on the partition's clock-tree views,
with the partitions' clock pins on a trunk of their own, and has had no whole
`signoff` run of that layout. The top's rows in `signoff/pending` come from the whole
run of top-route-2, and for slack and electrical from a run of those checks alone on
top-route-3: setup -57.4 ps and hold -94.8 ps in the 1 GHz modes (the channel and job
ports of partitions 4 and 5 and the job queue), -688.1 ps from `scan_in[7]` in shift
and capture, and 114 slew misses, worst at the `scan_out` ports. In top-route-3 the
clock arrival between the levels came to -37.9 to +63.2 ps (two partitions over the
60 ps limit, from -129.2 to +20.7 ps in top-route-2).

Open besides what `signoff/pending` lists:

- The top's constraints still time clk and hclk as asynchronous in shift and capture,
  and the two scan hops that change clock have no bound in the 1 GHz modes (rows C1
  and C2 of the design review).
- The repair after routing is limited to threshold swaps: its reroute of a routed
  database took up every net's guide (runs/partition-route-5.rst).
- Of the layout review's findings (C1 to C9), only the partition's reset register of
  C5 has a planted fault. The constraint fixes C1 and C2 and the select of C4 show
  only in timing of a layout, and the rest are flow fixes (design review, Faults for
  rows C1 to C9).
- Flat timing cannot carry the levels' exemptions on the scan hops into a partition's
  `scan_in` pins, so its worst setup paths are those chain hops.

Own checks on the final databases: scan chains pass at both levels (16 chains of 324
flops in the partition, 8 top channels of 476 to 477 flops), the layout check passes at
the top and fails only utilization in the partition, and the clock arrival between the
levels fails for two partitions. The scan flush, the four-state reset run, BIST on the
netlists and flat timing were last run on partition-route-4 and top-route-2
(runs/top-route-2.rst).

## Tools and commands

The project needs the installed `signoff` command (the sign-off tool), Verilator,
Yosys with its built-in slang reader, OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform, KLayout, and Python 3. The protocol models need the Debian package
`rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command of CI, in three parallel lanes (a dry run of this pass from a clean clone with an empty HOME passed 14 of 14 in 20 minutes at low priority beside a routing run; the longest lane places the partition and runs the early checks): reference model tests, vectors against their generator, `signoff` lock, design, bench and coverage at both levels, mutants at both levels, the target checks' bad-input cases, the partition through placement, `signoff --early` at both levels, and the floorplan and scan checks on the placed partition with the floorplan check's bad-input case; it ends with a line "N passed, N failed" |
| `make function` | `signoff run --only lock,design,bench` at both levels |
| `make mutants` | `signoff run --only mutants` at both levels |
| `make model` | the Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases` from `model/gen_cases.py` |
| `make place-partition`, `make place-top` | synthesis, floorplan and placement of each level |
| `make final-partition`, `make final-top` | each level through clock tree, repair on global-route parasitics (`make grt-partition`, `make grt-top`), detailed routing, the repair after routing, fill and GDS |
| `make eco-partition`, `make eco-top` | the repair after routing on the routed database's own extraction: threshold swaps only, which keep every wire |
| `make abstract-cts`, `make abstract-partition` | the partition's views from its clock-tree database (which the top is built on) and from its final one (which sign-off times the top with), each with the mean clock arrival at its port registers that the top's clock trunk aims at |
| `make handoff`, `make check-handoff`, `make check-handoff-bad` | the hand-off views of both levels under `build/handoff`, each view read back in a fresh tool session, and the read-back's bad-input case |
| `make signoff` | both levels to GDS, a whole `signoff` run at each, then the project's own checks (`make own-checks`) |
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
