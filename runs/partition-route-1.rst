partition-route-1: the partition through scan, clock tree and routing
======================================================================

The first pass of the partition through the new stages, at 8 threads: scan chains
stitched after global placement, the clock tree with the SRAMs on leaves of the
register tree, repair at the slow and fast corners, and global and detailed routing.
Timing is the flow's own (OpenROAD, func constraints, 5% OCV, 30 ps setup and 8 ps
hold uncertainty); ``signoff`` has not yet read this database.

.. figure:: partition-route-1.png

   Cell density after the clock tree: A at the west, the mover region with the
   keep-out, B, and the metadata macros at the east edge.

Scan stitching
--------------

::

   scan stitch: 13 flops on tck left off the chains
   scan stitch: 16 chains of 303 to 304 flops, 16 lockup latches

The 13 flops of the TAP segment on ``tck`` became plain flops again, as the
specification leaves ``tck`` out of scan. The first attempt kept them on two chains
with lockup latches at the change of tree. Placement repair resized one end latch to
``DLLx2`` (found by ``check_scan.py``), so the latches are now held against resizing,
and the clock-tree stage releases them while the builder moves their clock pins.

Clock tree
----------

Each SRAM was joined to the nearest ungated leaf of the register tree, 2.6 to 37.4 um
from its clock pin. The latest register arrival of ``clk`` is 336 ps at the slow
corner. The stage inserted 3,952 hold buffers. Its setup repair ran with ``scan_en``
free and so also worked on the enables' 1 GHz paths from the ``scan_en`` port, which
every mode holds static (worst -942 ps before repair), and left -72.9 ps with that
free. Timed again with ``scan_en`` held, on placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - after placement (ideal clocks)
     - after the clock tree
   * - setup WNS (ps)
     - +5.2
     - -104.9 (``scan_out[12]``)
   * - setup TNS (ps)
     - 0
     - -545.6
   * - failing setup endpoints
     - 0
     - 14: 13 ``scan_out`` ports, the drain's clock gate
   * - hold WNS, fast corner (ps)
     - -9.4
     - -19.4
   * - failing hold endpoints
     - not measured
     - over 300 (the report's limit), most at the channel read data
   * - cells
     - 31,481
     - 36,758, with the tree and 3,952 hold buffers (SLVT 21.0%)

The ``scan_out`` misses are the lockup latches' paths to the ports in the functional
modes: the latch opens at the falling edge and the port keeps the 300 ps output
budget of every ``clk`` port. Only the next chain's ``SI`` reads the port, and only
with ``scan_en`` high, so these paths need their own budget in the functional modes.
The drain's clock gate takes ``ch_wr_ready`` straight from the port (-26.7 ps), which
the interface's rule of registered inputs forbids.

Routing
-------

Global routing of the repaired netlist had no overflow (44.6% of the tracks, 556 mm
of wire). Repair on its parasitics then added hold buffers, and the incremental
reroute stopped::

   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 0%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The stage now routes the clock-tree stage's netlist without that repair. Detailed
routing started with 13,916 violations after its first pass (28.7 minutes), most of
them end-of-line keep-out and spacing on M2 and M3::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Metal Spacing       31    324      0   1040      0    246      0     62      0     33
   Recheck              1   2100      0   1336      0    402      0     85      0      7
   Short                0    869     44    453      5    283      8    115      6     45
   eolKeepOut           0   3822      0    808      0    374      0     81      0      0

Later passes brought the count down, at about 20 minutes a pass at 8 threads:

.. list-table::
   :header-rows: 1

   * - Router pass
     - Violations after it
   * - first
     - 13,916
   * - 1
     - 2,375
   * - 2
     - 1,782
   * - 3
     - 58
   * - 4 and 5
     - 26
   * - 6 and 7
     - 20

The run was still in its eighth pass, on the last 20 violations, when this record was
written, so fill, extraction, GDS and the partition's final views are not reached.

Next
----

- Give ``scan_out`` its own budget in the functional modes, or register it.
- Register ``ch_wr_ready`` in the drain, as the interface requires.
- Hold ``scan_en`` at 0 during the clock-tree stage's setup repair.
- Repair hold on the routed database as an ECO stage.
