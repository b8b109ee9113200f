top-route-1: the top to GDS, on the partition's clock-tree views
================================================================

The top through every stage to GDS at 8 threads, beside the partition's detailed
routing (partition-route-3). The top reads the partition's views written from its
clock-tree database (``make abstract-cts``), and its GDS takes the partition's final
GDS. The RTL is that of this tree.

.. figure:: top-route-1.png

   Cell density of the final database (fill left out), with the eight partitions in
   green.

.. figure:: top-route-1-gds.png

   The GDS, M3 to M9 with the partitions' layouts: the M8 and M9 mesh at 12.5 um over
   the whole die and the M7 straps at 10.8 um.

Floorplan and placement
-----------------------

``clone_broadcast.tcl`` gave each partition its own copy of the 19 broadcast
registers (133 copies), then 3,848 flops became scan flops. After placement and
repair, with ideal clocks and the new constraints on the scan ports, setup WNS was
-2.0 ps (TNS -8.6 ps) and the design area 161,833 um2 (80% of the core, the partitions
included). The congestion estimate after placement, with 10 rounds of global routing,
overflowed on 5,330 GCells.

Clock tree
----------

The builder balanced the top's registers against the views' insertion delay with 21
delay buffers. The flow's skew report gives the top's latest register at 1,138 ps at
the slow corner and the earliest partition clock pin at 541 ps; with the partition's
332 ps inside, its registers run about 265 ps ahead of the top's, as in
top-trial-cts. Setup repair, with ``scan_en`` held at 0, started from 41 failing
endpoints, worst -203.2 ps at ``g_part[6].u_part/ch_wr_ready``: the top's 400 ps
budget on the ``ch6_wr_ready`` port plus the partition's unregistered path behind the
pin (the drain's clock gate), which the frozen RTL removes. 18 endpoints were left.
Hold repair, with ``scan_en`` free, inserted 4 buffers and left -171.4 ps at scan
enables: the paths from ``scan_en`` need hold delay, which repair would not add
while the same paths fail setup at 1 GHz (-3,026.8 ps). A hold repair with the shift
constraints loaded is the fix for the next pass.

Routing and final database
--------------------------

Global routing with 30 rounds had no overflow (722 mm, 32,806 nets). Detailed routing
ended clean:

.. list-table::
   :header-rows: 1

   * - Router pass
     - Violations after it
   * - first
     - 8,448
   * - 1
     - 1,331
   * - 2
     - 511
   * - 3
     - 8
   * - 4
     - 0

662 mm of wire and 286,182 vias. Fill took 1,063,211 cells. The final database is
320 MB, the DEF 132 MB, the GDS 195 MB with the partition's layout merged; the flow
wrote them in about two minutes. As in the partition, the final stage's own timing
report does not read back the parasitics that it extracts, so its figures (hold
-40.7 ps) are not this layout's; sign-off's run is.

Sign-off
--------

The whole ``signoff`` run of this layout (``-j 4 --record``) was started on the GDS
and had not ended when this record was written, about 55 minutes in, with routing,
DRC, timing and mutants still to come. What it had reported:

- pass: lock, design, size, bench, coverage, grid;
- open: structure (lockups not yet allowed, three unread AHB inputs, two drivers on
  each ``scan_out``), gatesim (the bench run ``bist_break`` fails on both netlists,
  as in the partition), equiv (the partitions' ``scan_in`` pins, stitched at the top,
  need an ``[[inserted]]`` entry), macros (the final LEF differs from the clock-tree
  LEF in its obstructions), rtl (533 of 3,557 registers' next states differ; cause
  not found), crossings (the lockup latch at the end of the top's hclk segment feeds a
  partition's ``scan_in`` on clk), lvs (7 shorts, VSS to the inside of partitions 3
  and 7 among them), power and ir (the activity bench did not compile);
- failed only on stale pending rows: antenna, placement.

Each open item is a row of ``signoff/pending``. The run's figures are not yet in
``runs/signoff.csv``.
