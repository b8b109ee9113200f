# Sayama-RPE

Sayama-RPE is the in-page repacking engine of a server CPU's memory-compression
controller. When a compressed line outgrows its slot and the page has no spare room
left, the engine reads the 4 KB page from its DDR5 channel, moves every slot to its
new offset, writes the page and its metadata back and reports completion. Eight
identical partitions `rpe_partition`, one per channel, each hold a fill and drain
sequencer, a prefix-sum unit, a 32-byte mover, a demand-hit port, a metadata cache
and ten SRAM macros. The top `sayama_rpe` holds the job queue, AHB-Lite registers,
an IEEE 1149.1 TAP and the BIST sequencer. The target is ASAP7 at 1.0 GHz.

![sayama_rpe in GDS: eight partitions in two columns under the M8 and M9 supply mesh](runs/top-route-2-gds.png)

## Targets and results

Timing figures marked "flow" are OpenROAD's own at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 30 ps uncertainty; those marked "sign-off" come from the
whole `signoff` runs recorded in `runs/signoff.csv`. They rest on the SRAMs'
typical-only timing model. The layout figures are of the frozen RTL (runs
partition-route-4 and top-route-2).

| target | specification | measured | run |
|---|---|---|---|
| page time without hits, 32-byte mover | at most 450 cycles | 366 cycles | bench run `workload`, `make check-targets` |
| demand-hit first beat | within 8 cycles | 6 cycles, worst of 3,345 responses over 12 runs | bench, `make check-targets` |
| BIST on all 80 macros, RTL | within 40,000 core cycles | 1,520 cycles from the TAP start, with the TAP sequence files replayed | bench run `bist`, partition-route-4 sign-off |
| BIST on all 80 macros, netlist | within 40,000 core cycles | 1,520 core cycles on the final netlists of both levels together | `make bist-netlist`, partition-route-4 and top-route-2 |
| partition cells | about 24,000 | 38,223 standard cells in the final database (32,646 after synthesis) | partition-route-4 |
| top cells | about 14,000 | 25,861 in the final database | top-route-2 |
| SLVT share | at most 32% of cells | 15.6% partition, 5.6% top (final) | partition-route-4, top-route-2 |
| partition utilization | 54% | 55% after placement, 58.2% final (over the 57% bound) | partition-route-4 |
| partition outline | near 1.3:1 | 160.2 x 123.7 um, 1.30:1 | partition-route-4 |
| top outline | near 1.4:1 | 378.3 x 541.6 um, 1.43:1 | top-route-2 |
| channels between partitions | at most 12 um | 12 um and 10.8 um | top-route-2 |
| scan chains | 16 per partition, 8 at the top, within 2% | 16 chains of 320 to 321 flops per partition; 8 top channels of 5,596 to 5,605 flops, each flushed end to end in simulation of the final netlists | partition-route-4, top-route-2, `make scan-sim` |
| clock arrival between levels | within 60 ps | partitions -129.2 to +20.7 ps from the top's launch registers (5 of 8 over) | top-route-2, `make check-targets` |
| routing | no violation | partition 18 (metal spacing, after six passes), top 0 | partition-route-4, top-route-2 |
| GDS | both levels | both written; the fakeram macros are empty in the kit | partition-route-4, top-route-2 |
| static IR drop, partition's share | 0.5% | 0.666% (VDD) | partition-route-4 sign-off |
| static IR drop, top's share | 1.9% at the heavier load | 0.96% on VDD and 1.02% on VSS at the bumps, with the partitions' power from their views (estimate) | top-route-2 sign-off |
| coverage, both levels | 90% of lines and branches | the check passes at both levels | partition-route-4, top-route-2 sign-off |
| mutants | 26 of 30 and 14 of 20 | the check passes at both levels | partition-route-4, top-route-2 sign-off |

## Status

The RTL is frozen (see the specification's section RTL freeze), and the design is not
signed off. The frozen RTL has been taken to GDS at both levels (runs partition-route-4
and top-route-2), and each level has had a whole `signoff` run on that layout. Every
item that failed is listed in `signoff/pending` with its figure and cause.

The partition's whole run ended SIGNOFF FAIL with 20 checks passed, DRC, LVS trace,
equivalence, rtl, crossings, gate-level simulation and mutants among them. Two checks
failed only on pending rows that this layout no longer needs (structure and gatesim,
now removed), and five are open: setup -308.6 ps and hold -46.8 ps (no repair after
routing in this pass), 1,316 slew misses, IR 0.666% against 0.5%, port skew 79.4 ps
against 50 ps, and 18 metal spacing markers.

The top's whole run ended SIGNOFF FAIL with 11 checks passed (bench, coverage, mutants,
placement, grid, exceptions and sdc among them). Of the 15 that failed, 14 failed only
on pending rows that this layout no longer needs, now removed: the LVS trace is clean
(the shorts of top-route-1 are gone with the partition's full-die obstructions), IR is
0.96% against 1.9%, DRC passed on 418 of the die's 2,090 windows, and equivalence, rtl,
crossings, gate-level simulation and macros passed. The one real failure is
constrained: two scan hops between clk and hclk have no bound in the 1 GHz modes. Open
are setup -184.8 ps (into the partitions' reset pins, which the top clocks up to 129 ps
early) and hold -110.5 ps (scan paths), in shift and capture setup -722.1 ps from
`scan_in[7]` into a chain's first flop on hclk and hold -182.5 ps from `rst_n`, slew up
to 4.17 ns at the partitions' tie and test-mode pins, port skew 68.7 ps, clock slew
268.3 ps, and levels (the partition's run is no PASS).

The ECO stage (`flow/scripts/eco.tcl`, `make eco-partition`, `make eco-top`) repairs
the routed database on its own extraction and reroutes what it changed. Its first runs
reached setup +10.7 ps and hold +15.0 ps in the partition before the reroute, but they
also turned thousands of routed cells with `optimize_mirroring` and were stopped; the
final databases of this pass are therefore made from the routed ones. A trial of the
stage without the mirroring, on a copy of the partition's routed database, repeated the repair (4,708 hold buffers, 10,349
nets touched) and then sat in its incremental global route for over an hour beside
the top's sign-off run, and was stopped.

Open besides what `signoff/pending` lists:

- The partition's clock-tree stage repairs setup with `scan_en` free and so spends its
  passes on scan enables that no mode times; its hold margin is written as 0.015, which
  the repair reads in ps.
- The top's tree clocks the partitions 60 to 130 ps ahead of the top's registers: the
  builder ignores the views' clock-tree paths (own check `clock_levels`).
- Flat timing (below) cannot carry the levels' exemptions on the scan hops into a
  partition's `scan_in` pins, so its worst setup paths are those chain hops.

Own checks on the final databases and netlists (runs partition-route-4 and
top-route-2): the scan and bench-figure checks pass at both levels, the layout checks
at the top; the partition's final utilization (58.2%) and the clock arrival between the
levels fail. The scan flush through every chain, the four-state reset run (every control output known, `job_ready` 167 cycles after the reset) and BIST of the whole design on the final netlists (1,520 core cycles) pass. Flat timing of both final netlists with each level's own
extraction ran in all five modes at both corners (`make flat-timing FLAT_SOURCE=flow`):
across the boundary in func the worst setup is -102.0 ps (port to partition,
`ch6_rd_valid`), -77.6 ps (partition to top) and -62.3 ps (partition to port), and the
worst hold -115.8 ps at the fast corner; the chain hops from lockup latches into
partitions' SI pins read down to -765.0 ps.

## Tools and commands

The project needs the installed `signoff` command (the sign-off tool), Verilator,
Yosys with its built-in slang reader, OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform, KLayout, and Python 3. The protocol models need the Debian package
`rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command of CI, in three parallel lanes (a dry run from a clean clone with an empty HOME passed 14 of 14 in 26 minutes on an otherwise idle machine; the longest lane places the partition and runs the early checks): reference model tests, vectors against their generator, `signoff` lock, design, bench and coverage at both levels, mutants at both levels, the target checks' bad-input cases, the partition through placement, `signoff --early` at both levels, and the floorplan and scan checks on the placed partition with the floorplan check's bad-input case; it ends with a line "N passed, N failed" |
| `make function` | `signoff run --only lock,design,bench` at both levels |
| `make mutants` | `signoff run --only mutants` at both levels |
| `make model` | the Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases` from `model/gen_cases.py` |
| `make place-partition`, `make place-top` | synthesis, floorplan and placement of each level |
| `make final-partition`, `make final-top` | each level through clock tree, routing, fill and GDS |
| `make eco-partition`, `make eco-top` | the repair after routing on the routed database, as a stage of its own (not yet taken by the final database) |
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
