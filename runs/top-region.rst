top-region: the top's cells held to the strips
==============================================

top-place-5 left the top's cells in the channels between partitions, against the
plan's two 23 um strips, and its global route overflowed on M3 (1,921 GCells). Two
placements on the scan-stitched top tried to hold the cells in the strips with
``INCLUSIVE`` regions (``odb::dbRegion_create``) that the global placer honours. Both
placed the top against the placed partition's views (``abstract_placed``), 4 threads,
with the same netlist and constraints, and stopped after the placement stage's global
route.

1. One region of both strips and the north and south margins for every top cell.
2. Three regions: cells that drive or load a pin of partitions 0 to 3 held to the
   west strip and margin halves, those of partitions 4 to 7 to the east ones, and the
   rest free to use either (536, 608 and 17,908 cells).

.. figure:: top-region-1.png

   Region 1: the shared logic gathers in the west strip, beside the job port and the
   AHB-Lite slave, and the east strip stays empty.

.. figure:: top-region-2.png

   Region 2: the logic of partitions 4 to 7 moves to the east strip, and repair
   buffers of the nets between the strips gather in the middle channel.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-5 (no region)
     - region 1
     - region 2
   * - global-route overflow (GCells)
     - 1,921
     - 21,377
     - 9,921
   * - overflow on M3 (GCells)
     - 1,921
     - 9,101
     - 6,244
   * - where
     - channels
     - row channels and partition edges beside the west column
     - middle channel between partition rows 1 and 2

With every shared cell in the west strip, every net to partitions 4 to 7 crosses
the die through the channels between partition rows, which have no room for its
repair buffers. Holding the cells next to their partitions moved the overflow to
the middle channel, where the nets between the strips meet. Either region routes
worse than no region, so the first full pass of the top is placed without one, as
in top-place-5. The shared logic (job dispatch, completion arbiter, BIST broadcast)
needs a placement of its own near the middle of the north margin before the strips
can hold the rest. The timing of these placements is not meaningful, since the
placed partition's views have no clock tree.
