partition-place-3: placement of rpe_partition for the top's views
==================================================================

This run placed a new synthesis of the partition (31,788 cells with the 10 macros,
4,876 flops, after RTL changes) with the fixes of partition-place-1, the ``tck`` to
``clk`` bound removed from the partition's constraints (no path inside the
partition crosses that way, and the exception check of an early sign-off run
failed on it), and at most 20 passes of setup repair. Its database gave the
abstract (LEF, and Liberty at the slow, typical and fast corners) that
top-place-2 used. Figures are at the slow corner with the func constraints, ideal
clocks and placement parasitics.

.. figure:: partition-place-3.png

   Cell density after detailed placement. Source buffer A faces east at the west,
   repacked buffer B faces west, the metadata macros sit at the east edge, and the
   keep-out lies in the mover region.

.. list-table::
   :header-rows: 1

   * - Figure
     - partition-place-2
     - partition-place-3
   * - setup WNS (ps)
     - +92.5
     - +103.0
   * - setup TNS (ps)
     - 0
     - 0
   * - hold WNS before the clock tree (ps)
     - -7.4
     - -7.3
   * - global-route overflow after 10 extra iterations (GCells)
     - 16
     - 6
   * - cells (without taps and macros)
     - 32,336
     - 31,412
   * - cell area (um2)
     - 4,422.3
     - 4,350.5
   * - utilization (%)
     - 58.9
     - 58.4
   * - SLVT share of cells (%)
     - 17.7
     - 23.9

The worst path of ``clk`` again starts at a channel input::

    450.0  450.0 ^ input external delay
     24.3  474.3 ^ ch_rd_valid (in)
     37.8  512.1 v _39709_/Y (NAND2x1_ASAP7_75t_R)
     ...   (six OR gates)
     19.5  838.4 ^ _38653_/Y (AND2x2_ASAP7_75t_SL)
      0.1  838.5 ^ u_fill_drain.rows_written[7]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                 103.0   slack (MET)

The global route used 43.6% of the resources on M2 to M6, most on M3 (58.1%).

An early sign-off run on this run's globally placed database
(``signoff run signoff/rpe_partition.toml --early``) passed lock, placement
(taps), exceptions (3 of 3), constrained (40 of 40) and sdc (48 of 48). The
crossing check (``--only crossings`` on the placed database) passed 10 of 10
items with the ``[[crossing]]`` entries for the BIST done flag and the fail bits.

Not checked
-----------

Hold, skew and the clock tree, the shift, capture, bist and tap modes in the flow
(sign-off's early run reads them all, but judges no slack), and routing. The
utilization is 4.4 points over the specification's 54%, because the RTL has 31,000
cells where the plan has 24,000.
