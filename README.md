# Sayama-RPE

Sayama-RPE is the in-page repacking engine of a server CPU's memory-compression
controller. When a compressed line outgrows its slot and the page has no spare room
left, the engine reads the 4 KB page from its DDR5 channel, moves every slot to its
new offset, writes the page and its metadata back and reports completion. Eight
identical partitions `rpe_partition`, one per channel, each hold a fill and drain
sequencer, a prefix-sum unit, a 32-byte mover, a demand-hit port, a metadata cache
and ten SRAM macros. The top `sayama_rpe` holds the job queue, AHB-Lite registers,
an IEEE 1149.1 TAP and the BIST sequencer. The target is ASAP7 at 1.0 GHz.

![rpe_partition after the clock tree: source buffer A at the west, the mover region with the keep-out, repacked buffer B and the metadata macros at the east](runs/partition-route-1.png)

## Targets and results

Timing figures are the flow's own at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
and 30 ps uncertainty, after placement with ideal clocks or after the clock tree with
placement parasitics, as the row says. They rest on the SRAMs' typical-only timing
model and are estimates until `signoff` reads a routed database.

| target | specification | measured | run |
|---|---|---|---|
| page time without hits, 32-byte mover | at most 450 cycles | 366 cycles | bench run `workload` |
| demand-hit first beat | within 8 cycles | 6 cycles, asserted on every hit | bench run `hits` |
| BIST on all 80 macros, RTL | within 40,000 core cycles | 1,520 cycles from the TAP start, with the TAP sequence files replayed | bench run `bist` |
| BIST on all 80 macros, netlist | within 40,000 core cycles | 1,520 cycles, on netlists written from the placed databases, not the final ones | `make bist-netlist` |
| partition cells | about 24,000 | 31,465 after placement | partition-place-5 |
| top cells | about 14,000 | 19,454 after placement | top-place-5 |
| core clock 1.0 GHz, partition placed | within about 5% of the period | setup WNS +72.6 ps | partition-place-5 |
| core clock 1.0 GHz, partition after the clock tree | every mode closes | setup WNS -104.9 ps (`scan_out` ports), -26.7 ps at the drain's clock gate; hold -19.4 ps | partition-route-1 |
| core clock 1.0 GHz, top placed | within about 5% of the period | setup WNS -21.0 ps | top-place-5 |
| SLVT share | at most 32% of cells | 23.9% partition, 6.1% top | partition-place-5, top-place-5 |
| partition utilization | 54% | 53.9% | partition-place-5 |
| partition outline | near 1.3:1 | 160.2 x 123.7 um, 1.30:1 | partition-place-5 |
| top outline | near 1.4:1 | 378.3 x 541.6 um, 1.43:1 | top-place-5 |
| channels between partitions | at most 12 um | 12 um and 10.8 um | top-place-5 |
| mutants, top | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 | CI dry run of this landing |
| mutants, partition | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | CI dry run of this landing |
| coverage, both levels | 90% of lines and branches | 100% of lines; 99.7% (partition) and 99.8% (top) of branches | `make coverage` |
| scan chains | 16 per partition, 8 at the top, within 2% | 16 chains of 303 to 304 flops, 16 `DLLx1` lockup latches | partition-route-1 |
| static IR drop, top's share | 1.9% at the heavier load | 2.64% with the first grid, 1.69% estimated with the present one (estimate) | `make early-ir`, placed top |
| routing, GDS, sign-off | every mode closes | partition in detailed routing; top not routed | partition-route-1 |

## Status

The design is not signed off. The flow now runs from synthesis through scan
insertion, clock trees and routing to fill, GDS and the hand-off views, with the
project's own target checks and gate-level simulations beside `signoff`. Its first
pass reached detailed routing of the partition (run partition-route-1); the top, the
whole `signoff` runs of both levels, flat timing on final netlists and RTL freeze
are still to come, and every check that a whole run would fail is listed in
`signoff/pending`.

The first pass calls for these changes before RTL freeze:

- The partition's lockup latches drive `scan_out` in the functional modes, where the
  1 GHz output budget fails by up to 105 ps although only the next chain's `SI` reads
  the port, and only with `scan_en` high.
- The drain's clock gate took `ch_wr_ready` without an input register, against the
  interface's rule, and missed setup by about 27 ps once the clock tree was built. The
  RTL now drains through a two-slot write buffer, so `ch_wr_ready` reaches only flops,
  but the flow has not yet been run on it.
- Synthesis merges the top's eight per-partition copies of the reset and BIST
  broadcast registers into one, so one flop drives all eight partitions (flat timing,
  -130 ps on placed databases).
- Hold at the fast corner misses by up to 19 ps at about 300 endpoints after the
  clock tree, to be repaired on the routed database.
- The top's logic is placed without a region, in the channels between partitions,
  because the regions tried so far routed worse (run top-region).

## Tools and commands

The project needs the installed `signoff` command (the sign-off tool), Verilator,
Yosys with its built-in slang reader, OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform, KLayout, and Python 3. The protocol models need the Debian package
`rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command of CI, in three parallel lanes (about 47 minutes in a dry run from a clean clone beside an 8-thread routing run; the longest lane, 40 minutes, places the partition): reference model tests, vectors against their generator, `signoff` lock, design, bench and coverage at both levels, mutants at both levels, the target checks' bad-input cases, the partition through placement, `signoff --early` at both levels, and the floorplan and scan checks on the placed partition with the floorplan check's bad-input case; it ends with a line "N passed, N failed" |
| `make function` | `signoff run --only lock,design,bench` at both levels |
| `make mutants` | `signoff run --only mutants` at both levels |
| `make model` | the Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases` from `model/gen_cases.py` |
| `make place-partition`, `make place-top` | synthesis, floorplan and placement of each level |
| `make final-partition`, `make final-top` | each level through clock tree, routing, fill and GDS |
| `make abstract-partition`, `make handoff` | the partition's views for the top, and the hand-off views of both levels under `build/handoff` |
| `make signoff` | both levels to GDS, a whole `signoff` run at each, then the project's own checks (`make own-checks`) |
| `make check-targets`, `make check-targets-bad` | the target checks that `signoff` does not measure, and their bad-input cases |
| `make flat-timing`, `make early-ir`, `make bumps` | flat timing of both levels, the early drop run on the placed top, the bump map |
| `make gate`, `make gate-bad` | scan flush through every chain, the four-state reset run in Icarus and BIST on the netlists of the whole design, and their bad-input cases |

`build/` holds every result and is made again by `make`.

## Documents

- `doc/specification.rst`: the design, cycle budget, clocks, resets, modes, test, floorplan and budgets
- `doc/interface.rst`: ports, protocols and registers
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
