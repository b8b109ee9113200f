partition-place-5: outline grown for 54% utilization
====================================================

The current RTL places at 31,400 cells, against the 24,000 that sized the planned
outline of 154 x 119 um, and partition-place-3 read 58.4% utilization there. This run
grew the outline to 160.2 x 123.7 um (2,966 sites by 458 rows, 1.30:1) with the same
column plan, keep-out rule and pin order, and placed the same netlist (func mode, slow
corner, ideal clocks, 5% OCV, 30 ps uncertainty, scan flops and clock gates in place).

.. figure:: partition-place-5.png

   Cell density after placement: source buffer A facing east beside the west edge's
   pins, the mover region with the 15 x 15 um keep-out, repacked buffer B facing west,
   and the metadata macros at the east edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - partition-place-3
     - partition-place-5
   * - outline (um)
     - 154.0 x 118.8
     - 160.2 x 123.7
   * - utilization
     - 58.4%
     - 53.9%
   * - setup WNS (ps)
     - +103.0
     - +72.6
   * - setup TNS (ps)
     - 0
     - 0
   * - hold WNS (ps, ideal clocks)
     - -7.3
     - -7.3
   * - cells
     - 31,412
     - 31,465
   * - SLVT share
     - 17.7%
     - 23.9%

The worst path now starts at ``ch_wr_ready``, which reaches the 256 write-data flops
through logic without an input register::

    450.0  450.0 ^ input external delay
     24.8  474.8 ^ ch_wr_ready (in)
    ...
    135.5  748.9 ^ place2184/Y (BUFx2_ASAP7_75t_L)
                              72.6   slack (MET)

It meets timing, but the interface states that every partition input is registered,
so the drain's use of ``ch_wr_ready`` is listed for the RTL before freeze. Hold is
not judged before the clock tree.
