# Sayama-RPE

Sayama-RPE is the in-page repacking engine of a server CPU's memory-compression
controller. When a compressed line outgrows its slot and the page has no spare room
left, the engine reads the 4 KB page from its DDR5 channel, moves every slot to its
new offset, writes the page and its metadata back and reports completion. Eight
identical partitions `rpe_partition`, one per channel, each hold a fill and drain
sequencer, a prefix-sum unit, a 32-byte mover, a demand-hit port, a metadata cache
and ten SRAM macros. The top `sayama_rpe` holds the job queue, AHB-Lite registers,
an IEEE 1149.1 TAP and the BIST sequencer. The target is ASAP7 at 1.0 GHz.

![sayama_rpe in GDS: eight partitions in two columns under the M8 and M9 supply mesh (top-route-15)](runs/top-route-15-gds.png)

## Targets and results

Timing figures marked "flow" are OpenROAD's own at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 30 ps uncertainty; those marked "sign-off" come from the
whole `signoff` runs recorded in `runs/signoff.csv`. They rest on the SRAMs'
typical-only timing model. The RTL was repaired after the layouts partition-route-11 and
top-route-12 (BIST under demand hits, a fabric reset during a `META_BASE` write, the
generation rule). The layout figures are of partition-route-13 and top-route-15, both on
that RTL (`runs/partition-route-13.rst`, `runs/top-route-15.rst`), where the table says
so, and of earlier runs where it names them.

| target | specification | measured | run |
|---|---|---|---|
| page time without hits, 32-byte mover | at most 450 cycles | 366 cycles | bench run `workload`, `make check-targets` |
| demand-hit first beat | within 8 cycles | 6 cycles, worst of 3,345 responses over 12 runs | bench, `make check-targets` |
| BIST on all 80 macros, RTL | within 40,000 core cycles | 1,520 cycles from the TAP start, with the TAP sequence files replayed; under demand hits on every channel BIST's done shows 1,369 cycles after the stalled jobs are delivered | bench runs `bist` and `bist_hits`, partition-route-13 sign-off and `make function` |
| BIST on all 80 macros, netlist | within 40,000 core cycles | 1,520 core cycles, every fail bit clear, `job_ready` 199 cycles after reset, on the final netlists of partition-route-13 and top-route-15 | `make bist-netlist` |
| partition cells | about 24,000 | 35,974 standard cells in the final database, fill and taps left out (32,569 after synthesis) | partition-route-7, sign-off and `make check-targets` |
| top cells | about 14,000 | 30,054 standard cells in the final database, fill and taps left out | top-route-15, `make check-layout-top` |
| SLVT share | at most 32% of cells | 15.5% in the partition, 14.2% at the top | partition-route-7, top-route-15 (`make check-layout-top`) |
| partition utilization | 54% | 58.3% final (over the 57% bound) | partition-route-13, `make check-layout-partition` |
| partition outline | near 1.3:1 | 160.2 x 123.7 um, 1.30:1 (19,806 um2, goal 19,810) | partition-route-7 sign-off |
| top outline | near 1.4:1 | 378.3 x 541.6 um, 1.43:1 | top-route-4 sign-off |
| channels between partitions | at most 12 um | 12 um and 10.8 um | top-route-2 |
| scan chains | 16 per partition, 8 at the top, within 2% | 16 chains of 324 flops per partition and 8 top channels of 5,661 flops (477 top flops, then two chains of each partition), the structural check passing at both levels and every chain flushed end to end in simulation of the final netlists | partition-route-13 and top-route-15, `make check-scan-partition`, `make check-scan-top` and `make scan-sim` |
| clock arrival between levels | within 60 ps | partitions +15.5 to +51.7 ps from the top's launch registers | top-route-15 with partition-route-13, `make check-clocks-top` on the flow's final extraction (`CHECK_SPEF`) |
| partition timing at 1 GHz | no setup or hold miss | partition-route-13 sign-off (SIGNOFF PASS): setup +8.53 ps (`ch_wr_data[227]`, slow), hold +7.83 ps (fast), port skew 29.5 ps (slow) against 50 ps, worst slew 299.4 ps; flat timing of both levels (top-route-15) misses hold by 4.0 ps and setup by 26.3 ps on partition 4's channel inputs | partition-route-13 sign-off; `make flat-timing FLAT_SOURCE=flow` with top-route-15 (`signoff/pending`, flat_timing) |
| top timing at 1 GHz | no setup or hold miss | met in the top's own sign-off in every mode and corner (slack 90 of 90): setup +3.04 ps at the slow corner (`ch4_req_ready` into partition 4), hold +7.64 ps at the fast (`ch4_hit_req_valid` into partition 4), shift and capture setup +599.7 ps; one pin over the 320 ps slew limit (`wire8272/A`, 455.3 ps at the slow corner); flat timing of both levels misses hold by 4.0 ps at the fast corner (3 endpoints, partition 4's channel inputs) and setup by 26.3 ps at the slow (150 endpoints, worst `ch4_req_ready` into partition 4) | top-route-15 sign-off (`signoff/pending`, sayama_rpe:electrical); `make flat-timing FLAT_SOURCE=flow` with partition-route-13 (`signoff/pending`, flat_timing) |
| routing | no violation | partition 0 after six passes of the insertion stage's reroute; top 0 after four passes of the insertion stage's reroute and five of the late stage's; sign-off's drc and routing pass at the top | partition-route-13, top-route-15 |
| GDS | both levels | both written, the partitions merged into the top's; the fakeram macros are empty in the kit | partition-route-13, top-route-15 |
| static IR drop, partition's share | 0.5% | 0.33% on VDD and on VSS | partition-route-13 sign-off |
| static IR drop, top's share | 1.9% at the heavier load | 1.38% on VDD and 1.41% on VSS, with the M8 and M9 pairs 6.25 um apart and each bump fed under its pad | top-route-10, -11, -12 and -15 sign-off |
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

The top is laid out on the repaired RTL as top-route-15 (`runs/top-route-15.rst`), on
partition-route-13's views, and is not signed off. Its whole `signoff` run (`-j 10
--record`) met setup and hold in every mode and corner (slack 90 of 90: setup +3.04 ps at
the slow corner at `ch4_req_ready` into partition 4, hold +7.64 ps at the fast corner at
`ch4_hit_req_valid` into partition 4) and left one item, in `signoff/pending`: one pin over
the 320 ps slew limit in every mode (`wire8272/A`, 455.3 ps at the slow corner), at the end
of a wire from partition 6 that the top routes around partition 6. Every other group reported and
passed, drc and LVS included, save faults, which had not reported when this was written.
top-route-15 is top-route-14's routed and swapped database taken through the stages after
routing again. The insertion stage now puts a buffer beside a partition's clock pin that a
trunk wire drives from afar (partition 4's, 39 um from its driver) and adds each pin's wire
delay back to its hold trials; the swaps after routing take the top's cells on paths into
and out of the partitions one threshold faster; and a late stage adds a slew repeater and
takes partitions 6 and 7's clock drivers one threshold slower. The slew pin is the cost of
two repeaters whose nets the reroute laid on M2 and M3 around partition 6, where the wire
they replaced ran on M6 and M7 (325.6 ps in top-route-14). Clock tree, global and
detailed routing are top-route-14's, and synthesis, floorplan and placement top-route-13's
(the same RTL and scripts, placed on partition-route-12's views), kept with `make -o`.

The project's own checks pass on the final databases and netlists of partition-route-13
and top-route-15, flat timing aside: `make check-scan-partition` (on partition-route-13)
and `make check-scan-top` (every chain traced, 0.00% between the longest and the
shortest), `make scan-sim` (every chain of both levels flushed end to end), `make xsim`
(every control output at 0 or 1 from 16 cycles into the reset to 400 cycles after its
release), `make bist-netlist` (1,520 core cycles, every fail bit clear) and `make
check-clocks-top` (partitions +15.5 to +51.7 ps from the top's launch registers, within
60 ps). Flat timing of both final netlists with the flow's extraction (`make flat-timing
FLAT_SOURCE=flow`) fails: hold by 4.0 ps at the fast corner at partition 4's three channel
inputs that carry hold cells, and setup by 26.3 ps at the slow corner (150 endpoints,
worst `ch4_req_ready` into partition 4; from the top's registers into the partitions
-3.2 ps, to the channel outputs -4.5 ps), against -11.7 and -51.9 ps on top-route-14 and a
met hold and -33.3 ps on top-route-12 (`signoff/pending`, flat_timing).
`make handoff` wrote the views of both levels (40 files) and `make check-handoff` read them
back (HANDOFF READBACK PASS, 58 items).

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
  again: 440,639 violations after 30% of its first pass in top-route-11's trial). Its
  detailed routing stopped in the third pass on DRT-1231 (a pin without access point)
  on nets that no edit had touched: once on partition-route-12
  (`u_prefix_sum.g_group[2].group_store[64]/D`) and twice on top-route-14
  (`u_job_queue.queue_job[1][108]/D`, then `u_job_queue.skid_entry[0][80]/SE`). The
  stage now routes the nets on those pins again, and with that every reroute since ended
  at 0 violations (partition-route-13 after six passes, top-route-14 and top-route-15
  after four, top-route-15's late stage after five). Why the pins lost their access was
  not traced, so another pin may stop a later run.
- The insertion stage's hold trials time the pin's net by its wire capacitance, with the
  delay the wire had before the edit added back, and the new net beside the pin by its
  pins alone. At top-route-15's partition 4 channel inputs the stage read setup 9.42 to
  14.11 ps after its cells, sign-off +3.04 to +4.74 ps; 2.8 ps of that is the port
  budgets' reference register (below), the rest was not traced.
- The flow times all corners in one session, where `at_mean_arrival` names the register
  nearest the mean arrival over the corners as the port budgets' reference; sign-off
  times one corner a session and names the register nearest that corner's mean. On
  top-route-15's swapped database the flow's reference was 2.8 ps earlier at the slow
  corner than sign-off's (setup at partition 7's `ch_req_ready` +2.61 ps in the flow,
  -0.21 ps in a one-corner session). The late stage leaves 5 ps of setup at the
  partitions' inputs for it.
- The partition's timing views (`write_timing_model`) carry its internal delays without
  the constraints' 5% derates and time each input at an ideal slew, so the top's sign-off
  reads the partition boundary better than flat timing: partition 4's `ch_hit_req_valid`
  needs 108.6 ps of hold against its clock pin with the derates and 96.2 ps in its view,
  and partition 7's `cfg_meta_base[9]` read 25.8 ps worse for setup at 80 ps of input
  slew than at none (the partition alone). The swaps after routing take the top's side of
  such paths one threshold faster where setup is under 60 ps; the views themselves are
  unchanged.
- Partition 4's clock comes from the trunk's last buffer over long wires, whose delay does
  not scale with the corner, while the other partitions' clocks and the top's launch
  registers' pass through chains of delay buffers: partition 4 is clocked 39 ps later at
  the fast corner than partition 0 against the same launch registers, alike at the slow
  corner. Its channel inputs therefore keep 12.4 to 13.8 ps between setup and hold on the
  views, which flat timing's derates take up: no cell before those pins meets flat
  timing's hold without taking sign-off's setup below zero. The tree stage would have to
  build that branch of cells as the others are (not tried).
- The late stage places a slew repeater at half the wire's length counted along its
  segments in the order that the database stores them, which need not run from the
  driver: top-route-15's repeater stands 55 um along a 275 um route, and the slew item
  comes from the 219 um after it. The reroutes of the insertion and late stages laid both
  repeater nets on M2 and M3, where the main route had used M6 and M7.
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
| `make ci` | the test command of CI, in three parallel lanes (a dry run of d013b7f from a clean clone with an empty HOME passed 15 of 15, its longest lane taking 27 minutes beside the top's sign-off run; the longest lane places the partition and runs the early checks): reference model tests, vectors against their generator, `signoff` lock, design, bench and coverage at both levels, mutants at both levels, the target checks' bad-input cases, the handshake's late-word check, the partition through placement, `signoff --early` at both levels, and the floorplan and scan checks on the placed partition with the floorplan check's bad-input case; it ends with a line "N passed, N failed" |
| `make function` | `signoff run --only lock,design,bench` at both levels |
| `make mutants` | `signoff run --only mutants` at both levels |
| `make model` | the Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases` from `model/gen_cases.py` |
| `make place-partition`, `make place-top` | synthesis, floorplan and placement of each level |
| `make final-partition`, `make final-top` | each level through clock tree, repair on global-route parasitics (`make grt-partition`, `make grt-top`), detailed routing, the repair after routing, fill and GDS |
| `make eco-partition`, `make eco-top` | the repair after routing on the routed database's own extraction: threshold swaps only, which keep every wire, for the port registers' clock arrival (the clock cells of late ones one threshold faster, of early ones one slower), for slew, for setup and for hold (the data cells of endpoints under 10 ps of hold one threshold slower); the top's final stage then reads the insertion stage (`flow/scripts/eco_insert.tcl`: repeaters, a buffer beside a partition's clock pin at the end of a trunk wire, hold cells and clock drivers, with a reroute of the nets they touch), the swaps again (with the boundary swaps: the top's data cells one threshold faster on paths into or out of the partitions under 60 ps of setup) and the late stage (`make late-top`, `flow/scripts/eco_late.tcl`: a repeater on a wire still over the slew limit and a partition's clock driver one threshold slower where its inputs lack setup, judged as one-corner sessions would, with a reroute); the partition's final stage reads its insertion stage too (`make insert-partition`: repeaters, hold cells and splits of late clock leaf nets) and the swaps again |
| `make check-handshake` | the AHB-to-core handshake alone in Icarus, with each request word bit up to 0.9 ns late and a fabric reset at each edge after a launch |
| `make abstract-cts`, `make abstract-partition` | the partition's views from its clock-tree database and from its final one (which the top is built on and timed with), each with the mean clock arrival at its port registers that the top's clock trunk aims at |
| `make handoff`, `make check-handoff`, `make check-handoff-bad` | the hand-off views of both levels under `build/handoff`, each view read back in a fresh tool session, and the read-back's bad-input case |
| `make signoff` | both levels to GDS, a whole `signoff` run at each, the hand-off views and the project's own checks (`make own-checks`); the top's flow starts from the partition's final views, the partition's run goes beside it, and the top's run beside the hand-off views |
| `make check-targets`, `make check-targets-bad` | the target checks that `signoff` does not measure, and their bad-input cases |
| `make flat-timing`, `make flat-timing-verdict`, `make early-ir`, `make bumps` | flat timing of both levels in every mode at the slow and fast corners (`FLAT_SOURCE=flow` reads each level's own extraction instead of sign-off's), which fails where a session misses setup or hold (FLAT TIMING FAIL, each miss named), and its verdict again on the sessions of the last run; the early drop run on the placed top, the bump map |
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
