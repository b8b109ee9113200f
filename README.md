# Sayama-RPE

Sayama-RPE is the in-page repacking engine of a server CPU's memory-compression
controller. When a compressed line outgrows its slot and the page has no spare room
left, the engine reads the 4 KB page from its DDR5 channel, moves every slot to its
new offset, writes the page and its metadata back and reports completion. Eight
identical partitions `rpe_partition`, one per channel, each hold a fill and drain
sequencer, a prefix-sum unit, a 32-byte mover, a demand-hit port, a metadata cache
and ten SRAM macros. The top `sayama_rpe` holds the job queue, AHB-Lite registers,
an IEEE 1149.1 TAP and the BIST sequencer. The target is ASAP7 at 1.0 GHz.

![rpe_partition after placement: source buffer A at the west, the mover region with the keep-out, repacked buffer B and the metadata macros at the east](runs/partition-place-5.png)

## Targets and results

Figures after placement are at the slow corner (SS, 0.63 V, 100 C) with ideal clocks,
5% OCV and 30 ps uncertainty, and rest on the SRAMs' typical-only timing model, so
they are estimates until the clock tree and routing exist.

| target | specification | measured | run |
|---|---|---|---|
| page time without hits, 32-byte mover | at most 450 cycles | 366 cycles | bench run `workload` |
| demand-hit first beat | within 8 cycles | 6 cycles, asserted on every hit | bench run `hits` |
| BIST on all 80 macros, RTL | within 40,000 core cycles | 1,500 cycles from the TAP start | bench run `bist` |
| partition cells | about 24,000 | 31,465 after placement | partition-place-5 |
| top cells | about 14,000 | 19,454 after placement | top-place-5 |
| core clock 1.0 GHz, partition placed | within about 5% of the period | setup WNS +72.6 ps | partition-place-5 |
| core clock 1.0 GHz, top placed | within about 5% of the period | setup WNS -21.0 ps | top-place-5 |
| SLVT share | at most 32% of cells | 23.9% partition, 6.1% top | partition-place-5, top-place-5 |
| partition utilization | 54% | 53.9% | partition-place-5 |
| partition outline | near 1.3:1 | 160.2 x 123.7 um, 1.30:1 | partition-place-5 |
| top outline | near 1.4:1 | 378.3 x 541.6 um, 1.43:1 | top-place-5 |
| channels between partitions | at most 12 um | 12 um and 10.8 um | top-place-5 |
| mutants, top | 26 of 30 and 14 of 20 | 28 of 30 and 15 of 20 | `make mutants` |
| mutants, partition | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | `make mutants` |
| scan, clock tree, routing, GDS, IR drop, sign-off | every mode closes | not started | |

## Status

The RTL, the testbench, the reference model, the protocol models and the
constraints of all five modes are in place, and both levels are placed. The design
is not signed off. Scan insertion, clock trees, routing, GDS, the hand-off views and
a whole `signoff` run are still to be done, and every check that a whole run would
still fail is listed in `signoff/pending`. The top's logic is not yet held in its
strips, and its global route overflows on M3 (top-place-5). The partition's drain
uses `ch_wr_ready` without an input register, against the interface's rule.

## Tools and commands

The project needs the installed `signoff` command (the sign-off tool), Verilator,
Yosys with its built-in slang reader, OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform, KLayout, and Python 3. The protocol models need the Debian package
`rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command of CI (about 31 minutes here, in three parallel lanes): reference model tests, vectors against their generator, `signoff` lock, design and bench at both levels, mutants at both levels, the partition through placement, `signoff --early` at both levels, and the floorplan check with its bad-input case; it ends with a line "N passed, N failed" |
| `make function` | `signoff run --only lock,design,bench` at both levels |
| `make mutants` | `signoff run --only mutants` at both levels |
| `make model` | the Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases` from `model/gen_cases.py` |
| `make place-partition`, `make place-top` | synthesis, floorplan and placement of each level |

`build/` holds every result and is made again by `make`.

## Documents

- `doc/specification.rst`: the design, cycle budget, clocks, resets, modes, test, floorplan and budgets
- `doc/interface.rst`: ports, protocols and registers
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
