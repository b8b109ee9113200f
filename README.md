# Sayama-RPE

Sayama-RPE is the in-page repacking engine of a server CPU's memory-compression
controller. When a compressed line outgrows its slot and the page has no spare room
left, the engine reads the 4 KB page from its DDR5 channel, moves every slot to its
new offset, writes the page and its metadata back and reports completion. Eight
identical partitions `rpe_partition`, one per channel, each hold a fill and drain
sequencer, a prefix-sum unit, a 32-byte mover, a demand-hit port, a metadata cache
and ten SRAM macros. The top `sayama_rpe` holds the job queue, AHB-Lite registers,
an IEEE 1149.1 TAP and the BIST sequencer. The target is ASAP7 at 1.0 GHz.

![sayama_rpe in GDS: eight partitions in two columns under the M8 and M9 supply mesh](runs/top-route-1-gds.png)

## Targets and results

Timing figures marked "flow" are OpenROAD's own at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 30 ps uncertainty; those marked "sign-off" come from the
whole `signoff` runs recorded in `runs/signoff.csv`. They rest on the SRAMs'
typical-only timing model.

| target | specification | measured | run |
|---|---|---|---|
| page time without hits, 32-byte mover | at most 450 cycles | 366 cycles | bench run `workload` |
| demand-hit first beat | within 8 cycles | 6 cycles, asserted on every hit | bench run `hits` |
| BIST on all 80 macros, RTL | within 40,000 core cycles | 1,520 cycles from the TAP start, with the TAP sequence files replayed | bench run `bist` |
| BIST on all 80 macros, netlist | within 40,000 core cycles | 1,520 core cycles on the final netlists of both levels | `make bist-netlist`, partition-route-3 and top-route-1 |
| partition cells | about 24,000 | 36,758 in the final database (31,465 after placement) | partition-route-3 |
| top cells | about 14,000 | 25,651 after the clock tree | top-route-1 |
| SLVT share | at most 32% of cells | 21.0% partition (final) | partition-route-3 |
| partition utilization | 54% | 53.9% after placement, 57.0% final | partition-place-5, partition-route-3 |
| partition outline | near 1.3:1 | 160.2 x 123.7 um, 1.30:1 | partition-route-3 |
| top outline | near 1.4:1 | 378.3 x 541.6 um, 1.43:1 | top-route-1 |
| channels between partitions | at most 12 um | 12 um and 10.8 um | top-route-1 |
| scan chains | 16 per partition, 8 at the top, within 2% | 16 chains of 303 to 304 flops per partition; 8 top channels of 5,332 to 5,340 flops, each flushed end to end in simulation of the final netlists | partition-route-3, top-route-1, `make scan-sim` |
| routing | no violation | partition 20 (metal spacing, after six passes), top 0 | partition-route-3, top-route-1 |
| GDS | both levels | both written; the fakeram macros are empty in the kit | partition-route-3, top-route-1 |
| static IR drop, top's share | 1.9% at the heavier load | see the sign-off runs | top-route-1 |
| coverage, both levels | 90% of lines and branches | 100% of lines; 99.7% (partition) and 99.8% (top) of branches | `signoff --only coverage` |
| mutants | 26 of 30 and 14 of 20 | partition 26 of 30 and 18 of 20; top 29 of 30 and 17 of 20 | `signoff --only mutants` with the TAP-sequence bench, before its three added bridge faults |

## Status

The design is not signed off, and the RTL is not yet frozen. Both levels have been
taken to GDS (runs partition-route-3 and top-route-1). The partition has had a whole
`signoff` run; the top's whole run was started on its GDS and had not ended when this
was written. Every item that failed is listed in `signoff/pending` with its figure and
cause.

The first pass calls for two RTL changes before freeze: the drain takes
`ch_wr_ready` into its clock gate's enable (-26.7 ps after the partition's clock tree,
and against the interface's rule that every partition input is registered), and the
top's completion ready depends on the arbiter's grant across the die (-21.0 ps after
the top's placement). A two-slot write buffer in the drain and a registered grant
pass the bench, coverage and mutants at both levels, but with the write buffer the
partition's placement stopped in its congestion estimate (`GRT-0229`, vertical edge
usage 65,535 at one GCell), so they are not in this tree yet.

The partition's whole run (partition-route-3) ended SIGNOFF FAIL: 12 checks passed,
the DRC deck's and LVS trace among them; ten failed only on pending rows written
before the layout existed; gatesim, structure, routing, ir, slack, clocks and
electrical are open with their figures in `signoff/pending` (setup -160.4 ps, hold
-94.0 ps, 1,254 slew misses, IR 0.65% against 0.5%, power 58.5 mW). The top's whole
run was still running when this was written; what it had reported is in
`signoff/pending`.

Open from the first pass, besides what `signoff/pending` lists:

- The partition's own constraints still give `scan_out` the 300 ps output budget in
  the functional modes, where the lockup latches at the chain ends launch on the
  falling edge; the top already drops these setup checks, with `check_scan.py`'s
  `scan/isolated` as proof.
- The stitcher leaves each `scan_out` port's old tie-low net behind under the port's
  name, so the final netlists show two drivers on `scan_out` (sign-off's structure
  check).
- Hold repair at the top cannot add delay on the paths from `scan_en` (about -170 ps),
  because it works with the 1 GHz constraints, where those paths fail setup; it needs
  the shift constraints.
- The top is built on the partition's clock-tree views, not its final ones, and its
  registers are clocked about 265 ps after the partitions' (flow, slow corner).
- 20 routing violations are left in the partition: macros stacked without a gap
  (`rdata[0]` against the next macro) and the keep-out's west edge off the M2 track.
- The final stage's own timing report does not read back the parasitics that it
  extracts.
- Flat timing of the final netlists did not run: every session stopped on 136 partly
  annotated drivers, the tie cells left on the old `scan_out` nets (see above).
- The top's GDS shows 7 shorts in sign-off's trace (lvs), among them VSS to the inside
  of partitions 3 and 7; their cause is not found yet.

Own checks on the final databases and netlists (runs partition-route-3 and
top-route-1): the layout, scan and bench-figure checks pass at both levels, and so do
the scan flush through every chain, the four-state reset run (every control output
known; only data buses unknown) and BIST of the whole design on the netlists (1,520
core cycles). The clock-arrival check fails at the top: partitions 0 and 2 are
clocked +79.3 and -186.6 ps from the top's launch registers (limit +-60 ps).

## Tools and commands

The project needs the installed `signoff` command (the sign-off tool), Verilator,
Yosys with its built-in slang reader, OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform, KLayout, and Python 3. The protocol models need the Debian package
`rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command of CI, in three parallel lanes (about 45 minutes in a dry run from a clean clone beside the whole sign-off runs; the longest lane places the partition and runs the early checks): reference model tests, vectors against their generator, `signoff` lock, design, bench and coverage at both levels, mutants at both levels, the target checks' bad-input cases, the partition through placement, `signoff --early` at both levels, and the floorplan and scan checks on the placed partition with the floorplan check's bad-input case; it ends with a line "N passed, N failed" |
| `make function` | `signoff run --only lock,design,bench` at both levels |
| `make mutants` | `signoff run --only mutants` at both levels |
| `make model` | the Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases` from `model/gen_cases.py` |
| `make place-partition`, `make place-top` | synthesis, floorplan and placement of each level |
| `make final-partition`, `make final-top` | each level through clock tree, routing, fill and GDS |
| `make abstract-cts`, `make abstract-partition`, `make handoff` | the partition's views from its clock-tree database (which the top is built on) and from its final one (which sign-off times the top with), and the hand-off views of both levels under `build/handoff` |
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
