partition-route-3: the partition to GDS
=======================================

The routing stage of partition-route-2 again, unchanged, from the clock-tree database
of partition-route-1 (the RTL of this tree), then fill, the final
database, DEF, netlist, extracted parasitics, GDS and the final views, at 8 threads.
Make rebuilt nothing before routing, since the earlier stages' inputs were unchanged.

.. figure:: partition-route-3.png

   Cell density of the final database (fill left out): A at the west, the mover
   region with the keep-out, B, and the metadata macros at the east edge.

.. figure:: partition-route-3-gds.png

   The GDS, M3 to M6 and macro outlines: M5 and M6 straps, the routed signal wires.
   The fakeram macros have no layout in the kit, so their area shows only their pins'
   wires.

Routing
-------

Global routing again had no overflow (556 mm of wire, 37,630 nets). Detailed routing
repeated partition-route-2 pass for pass (13,916 after the first, 2,375, 1,782, 58,
26, 20) and wrote its database after the sixth pass with 20 violations, all metal
spacing (470 mm of wire, 474,354 vias)::

   Viol/Layer          M2     M4
   Metal Spacing       13      7

The 7 on M4 lie where a macro's ``rdata[0]`` pin meets the macro stacked against it:
``u_src_bank0.rdata[0]`` against ``u_src_bank1``, and likewise between each pair of
abutting A, B and metadata macros. The 13 on M2 lie on the west edge of the droop
detector's keep-out, at x = 68.03 um against the blockage at 68.04 um. Both are
floorplan matters for the next pass: a gap between stacked macros, and the keep-out's
edge off the M2 track.

Final database
--------------

Fill took 239,498 cells of the three thresholds (the first attempt with one flavour
stopped with DPL-0050, no fill for LVT). The final stage's design area is 10,935 um2,
57.0% of the core. ``make check-layout-partition``, ``check-scan-partition`` and
``check-clocks-partition`` pass on the final database: 57.0% utilization (54 +- 3%),
SLVT 21.0% of 36,758 cells, 16 chains of 303 to 304 flops, every ``scan_in`` isolated
to its first flop's ``SI``, nothing in the keep-out, every pin on the west edge and no
wire above M6.

The final stage's own timing report reads the database without the parasitics that it
has just extracted (it writes the SPEF but does not read it back), so its slack
(+4.5 ps setup, -56.5 ps hold) is not a figure of this layout; sign-off's run is.

The final views for the top were written from this database, one session for each
corner, in about a minute.

Sign-off
--------

The whole ``signoff`` run of this layout (``signoff run signoff/rpe_partition.toml
-j 4 --record``, 56 minutes beside the top's stages) ended::

   SIGNOFF FAIL rpe_partition (not signed off): 12 passed; failed: equiv, rtl, crossings,
   antenna, power, drc, lvs, corners, parasitics, record; open: gatesim, structure,
   routing, ir, slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
   goals, faults

The ten failed checks failed only on rows of ``signoff/pending`` written before the
layout existed ("nothing fails under the pending row"): their items pass, the DRC
deck's among them. The open ones are real misses, each now a row of
``signoff/pending`` with its figure:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst item
   * - slack
     - setup -160.4 ps in func and bist at the slow corner (253 endpoints); hold
       -94.0 ps at the fast corner (661 endpoints, shift paths into ``SI``);
       ``scan_out`` -92.0 ps
   * - electrical
     - 1,254 pins over the 320 ps slew limit at the slow corner (worst 805 ps)
   * - ir
     - 0.627% on VDD and 0.646% on VSS against the 0.5% share
   * - clocks
     - port registers up to 82.6 ps from the mean arrival (limit 50 ps)
   * - routing
     - the router's 20 metal spacing markers
   * - structure
     - lockup latches not yet allowed, tied outputs and unread inputs not yet listed,
       two drivers on each ``scan_out``
   * - gatesim
     - the bench run ``bist_break`` fails on both netlists; 11 runs pass

Figures written to ``runs/signoff.csv``: power 58.5 mW on the workload run, setup
slack -0.160 ns, hold slack -0.094 ns, 470 mm of wire, 57,589 timed endpoints.

Power of the two heavy workloads
--------------------------------

``signoff run ... --only power`` on this layout, once with the default run
(``test=workload``) and once with ``signoff/rpe_partition_bist_power.toml``, which
names ``test=bist``; both taken over the whole run:

.. list-table::
   :header-rows: 1

   * - Run
     - power (mW)
     - internal
     - switching
     - leakage
     - clock
     - macro
   * - ``test=workload`` (2,039 ns)
     - 58.549
     - 31.096
     - 2.039
     - 1.413
     - 2.801
     - 52.255
   * - ``test=bist`` (8,103 ns)
     - 56.524
     - 29.870
     - 1.223
     - 1.431
     - 2.193
     - 52.206

The workload run is the heavier by 2.0 mW (3.6%), and it is already the default
``[power]`` run of both configurations. The BIST run spends only about 17% of its time
in BIST itself, since the bench prints no start and end times to window it. The macro
figure holds the fakeram's Liberty power (about 2.8 mW per instance, mostly clock-pin
internal power) and, on top of it, the 24 mW of ``[power.macro_mw]``, so the 24 mW is
counted twice in both runs (34.5 and 32.5 mW without it).

