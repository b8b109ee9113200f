top-place-2: placement of sayama_rpe
====================================

The top was placed with the eight partitions from the abstract of
partition-place-3, after the fixes of top-place-1 (zero input delays under the
bounds of ``rst_n``, ``hresetn`` and ``trst_n``, case analysis on the TESTCTL
flop's output). The stage's ``check_setup`` still listed the 56 tied channel
outputs and went on. Figures are at the slow corner with the func constraints,
ideal clocks and placement parasitics.

.. figure:: top-place-2.png

   Cell density after detailed placement. The job queue, the per-partition
   registers and the completion arbiter sit in the channels between partition rows
   and in the gap between the columns, not in the strips beside the partitions'
   ports.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-2
   * - setup WNS, ``tck`` (ps)
     - -2701.0
   * - setup WNS, ``clk`` (ps)
     - -61.0
   * - setup TNS, all clocks (ps)
     - -4643.1
   * - endpoints failing setup before repair
     - 97
   * - hold WNS before the clock tree (ps)
     - +29.8
   * - global-route overflow after 10 extra iterations (GCells)
     - 820, all on M3
   * - cells (without taps and partitions)
     - 19,040
   * - cell area (um2)
     - 2,891.6
   * - SLVT share of cells (%)
     - 9.1

Worst paths
-----------

``tck``: ``tdi`` still reaches the falling-edge TDO flop through the top segment
and all eight partition segments without a register (-2701 ps), as in top-place-1.

``clk``: the register write from the fabric, decoded at the west strip's north end,
sets the per-partition ``META_BASE`` copies in ``u_job_queue`` in the same cycle::

      0.0 ^ u_cdc_handshake.core_index[2]$_SDFFE_PN0P_/CLK (SDFHx2_ASAP7_75t_SL)
     84.4 v u_cdc_handshake.core_index[2]$_SDFFE_PN0P_/QN (SDFHx2_ASAP7_75t_SL)
    205.0 v _19811_/Y (OR4x1_ASAP7_75t_SL)
    609.3 v place6376/Y (BUFx5_ASAP7_75t_L)          (four buffers of wire)
    830.9 ^ _20137_/Y (NOR2x1_ASAP7_75t_R)
    935.9 ^ place5929/Y (BUFx3_ASAP7_75t_L)
   1001.9 ^ u_job_queue.part_meta_base[135]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
                 -61.0   slack (VIOLATED)

The other failing ``clk`` endpoints are more ``part_meta_base`` bits (down to -17
ps), the completion arbiter's ``job_done_page`` and ``job_done_gen`` registers
(-54 ps, from ``u_job_queue.grant``) and ``u_job_queue.reg_rdata`` (-47 ps). Each
crosses the die in one cycle, so each needs a register stage in the RTL or the
registers placed by region in the strips beside their partitions.

Not checked
-----------

The 820 overflowing GCells on M3 were not located. Hold, the clock tree, routing
and the modes other than func were not run in the flow. The partitions' timing
comes from views of a placed partition with ideal clocks, so it is an estimate.
