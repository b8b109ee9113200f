# Sayama-RPE

Sayama-RPE is the in-page repacking engine of a server CPU's memory-compression
controller. When a compressed line outgrows its slot and the page has no spare room
left, the engine reads the 4 KB page from its DDR5 channel, moves every slot to its
new offset, writes the page and its metadata back and reports completion. Eight
identical partitions `rpe_partition`, one per channel, each hold a fill and drain
sequencer, a prefix-sum unit, a 32-byte mover, a demand-hit port, a metadata cache
and ten SRAM macros. The top `sayama_rpe` holds the job queue, AHB-Lite registers,
an IEEE 1149.1 TAP and the BIST sequencer. The target is ASAP7 at 1.0 GHz.

![rpe_partition after placement](runs/partition-place-1.png)

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| page time without hits, 32-byte mover | at most 450 cycles | 366 cycles | bench run `workload` |
| demand-hit first beat | within 8 cycles | 6 cycles, asserted on every hit | bench run `hits` |
| BIST on all 80 macros, RTL | within 40,000 core cycles | 1,500 cycles from the TAP start | bench run `bist` |
| partition cells | about 24,000 | 33,638 after synthesis | partition-place-1 |
| core clock, partition placed, slow corner | 1.0 GHz | setup WNS +92.5 ps, ideal clocks | partition-place-2 |
| core clock, top placed, slow corner | 1.0 GHz | not yet placed | |
| SLVT share | at most 32% of cells | 17.7% | partition-place-2 |
| partition utilization | 54% | 58.9% | partition-place-2 |
| partition outline | near 1.3:1 | 154 x 119 um | partition-place-2 |
| scan, clock tree, routing, GDS, sign-off | every mode closes | not started | |

## Status

The RTL, the testbench, the reference model, the protocol models and the
constraints of all five modes are in place. Both levels are taken through
placement. The design is not signed off: scan insertion, clock trees, routing, GDS,
the hand-off views and the whole `signoff` run are still to be done, and every open
item is listed in `signoff/pending`.

## Tools and commands

The project needs the installed `signoff` command (the sign-off tool), Verilator,
Yosys with its built-in slang reader, OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform, KLayout, and Python 3. The protocol models need the Debian package
`rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: reference model tests, vectors against their generator, `signoff` lock, design and bench at both levels, mutants, the partition through global placement, `signoff --early` at both levels and the floorplan check |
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
