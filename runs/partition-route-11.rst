partition-route-11: the partition rebuilt from an empty build folder
===================================================================

``make final-partition abstract-partition`` at 8 threads on a new machine, from an empty
``build/`` (synthesis, floorplan, placement, tree, global route, detailed route, repair
after routing, final database, GDS, pictures and the four views), on the flow of
partition-route-10. The only changes to the scripts since then are the global-route
stage's test-mode hold repair and the two hooks for a level's own repairs, none of
which the partition uses (``grt_hold_by_mode`` is 0 and it defines neither hook). It
took 52 minutes (synthesis at 23:13, views written at 00:05), 37 of them in detailed
routing.

.. figure:: partition-route-10.png

   Cell density of the final database (fill left out), with the ten SRAMs in green. The
   picture that this run wrote (``build/flow/rpe_partition/6_final.png``) and that of
   its GDS equal partition-route-10's byte for byte, so those are shown.

Flow figures
------------

From the stage logs (``build/flow/rpe_partition``), slow corner for setup, fast for hold.
Every figure equals the one that partition-route-7 (tree), partition-route-9 (global and
detailed route) and partition-route-10 (repair after routing) recorded; whether the
databases are equal byte for byte was not checked, since those runs' files are not on
this machine.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - clock tree
     - setup +45.4 ps, hold +12.2 ps on the placement estimate
   * - global route
     - before repair -110.8 ps and -17.9 ps; after it +1.1 ps and +7.8 ps
   * - detailed route
     - 14,768, 2,768, 2,055, 34, 4, 4 and 0 violations after its seven passes
   * - repair after routing
     - -3.8 ps and +4.4 ps on the routed extraction; port registers (1,372) from
       +50.7/-32.7 ps (slow) and +45.7/-24.5 ps (fast) of their mean to +22.3/-37.7 ps
       and +36.0/-26.8 ps after 19 clock-cell swaps in two rounds; 32 threshold swaps in
       all, no cell added or moved; +20.1 ps and +5.4 ps after them
   * - final
     - 11,061 um2 of cells and macros, 58% utilization; the views' mean ``clk`` arrival
       at the 637 port registers is 308.7 ps (slow), 238.4 ps (typical) and 197.6 ps
       (fast)

Sign-off
--------

``make signoff-rpe_partition SIGNOFF_FLAGS='-j 5 --record'``, a whole run on this
database beside the top's flow, 30 minutes: **SIGNOFF PASS** rpe_partition, 29 groups
passed (not applicable: frozen, antenna, rebuilt, levels, and record, which was
written). ``runs/signoff.csv`` is unchanged by the recording: all 16 figures equal
partition-route-10's, among them setup +5.58 ps at the slow corner at
``ch_wr_data[236]``, hold +3.64 ps, 60,708 timed endpoints, 11 exceptions on 206
endpoints, and 58.241 mW. The slack group's worst items at the slow corner in ``func``:

.. code-block:: text

   setup/func/SS         0.028528 ns  u_mover.pair_select[0]$_SDFFCE_PP0P_/QN to u_mover.b_wdata[19]$_DFFE_PN_/D
   output_setup/func/SS  0.005582 ns  u_fill_drain.head_slot$_SDFFE_PP0P_/QN to ch_wr_data[236]
   hold/func/SS          0.016067 ns  u_src_bank2.u_macro/rd_out[52] to u_hit_port.capture_high[180]$_DFF_P_/D

The sign-off command's parasitics of the three corners (``parasitics/SS.spef``,
``TT.spef`` and ``FF.spef``) equal the flow's ``6_final.spef`` line for line below the
header's date, so the flow's final extraction is sign-off's at this level.
partition-route-9's sign-off had read hold 5.4 ps below the flow's final report on its
worst path (``ch_rd_data[131]``); with the parasitics equal, that gap does not come from
the extraction. The flow's report times the three corners in one session and sign-off
one corner a session; that this accounts for the gap was not shown.

Global-route stage again on the later ``grt.tcl``
------------------------------------------------

``grt.tcl`` changed after this run (a setting that lets a level leave the congestion of
its closing incremental routes to detailed routing, which the partition does not set).
The stages from global route on were run again on that script, at 8 threads in a second
worktree from this run's clock-tree database: the final DEF, the netlist and the four
views came out byte for byte equal to this run's, and the GDS equal in every cell's
geometry (KLayout's ``LayoutDiff``; the files differ only in their header's date). The
sign-off above thus stands for the partition as the committed flow builds it.
