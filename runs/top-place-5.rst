top-place-5: top placed with the TAP and completion fixes
=========================================================

The top was synthesized again with two RTL changes that top-place-1 asked for, and
placed with the eight partitions as blocks from the abstract of partition-place-5
(160.2 x 123.7 um). The die is 378.3 x 541.6 um (1.43:1). Constraints, corner and
repair are as in top-place-4: func mode, slow corner, ideal clocks, 5% OCV, 30 ps
uncertainty, scan flops swapped in.

- The TAP's SEGDATA chain now starts at a register in place of an unselected top
  segment, so ``tdi`` no longer reaches the falling-edge ``tdo`` flop through the
  eight partition bypasses.
- The completion arbiter registers the selected completion once between the column
  registers and the output at the north edge.

.. figure:: top-place-5.png

   Cell density after placement. The top's cells gather in the channel between the
   columns and the channels between partition rows, not in the 23 um strips along the
   die edges.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-4
     - top-place-5
   * - setup WNS (ps)
     - -2327.1 (``tdi`` to ``u_tap.tdo``)
     - -21.0 (``u_job_queue.part_done_ready[6]``)
   * - setup TNS (ps)
     - -2334.6
     - -21.0
   * - ``tdi`` to ``u_tap.tdo`` slack (ps)
     - -2327.1
     - +6005.8
   * - hold WNS (ps, ideal clocks)
     - +19.6
     - +40.3
   * - global-route overflow (GCells, all on M3)
     - 410
     - 1,921
   * - cells
     - 18,918
     - 19,454

The one failing endpoint is a loop of the completion handshake: the ready flop of
partition 6's completion register depends on the arbiter's grant, which is placed in
the middle channel, through eleven buffers::

     54.8   54.8 ^ u_job_queue.part_done_ready[6]$_SDFF_PN0_/QN
    ...
    145.8  663.9 ^ place6335/Y (BUFx5_ASAP7_75t_L)
    ...
      2.6  962.1 ^ u_job_queue.part_done_ready[6]$_SDFF_PN0_/D
                              -21.0   slack (VIOLATED)

At -21 ps the top is within 5% of the period. What remains open: the placer puts the
top's logic in the channels between partitions rather than in the strips, which
lengthens the paths between a partition's strip registers and the shared logic and
crowds M3 in the channels (1,921 GCells over by one track). Region constraints that
hold each partition's queue and bus registers in its strip, and the completion
ready computed from the partition's own register alone, are the next steps. Clock
tree, hold and routing were not reached.
