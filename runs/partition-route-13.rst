partition-route-13: the insertion stage with split clock leaf nets
==================================================================

partition-route-12's swapped database (``5_eco.odb`` and its extraction
``5_eco_input.spef``, on the repaired RTL) taken through the insertion stage
(``flow/scripts/eco_insert.tcl`` as of this run), the swaps again (``5_eco2.odb``), the
final stage, the GDS and the four views, at 8 threads. Nothing before the insertion stage
changed, so synthesis, placement, the tree, the global route and the detailed route are
partition-route-12's. The insertion stage ran in a scratch stage folder with the script
that was then committed (comments aside) and its database was copied into the build
folder; the stages after it ran from ``make -o 5_eco.odb -o 5_insert.odb final-partition
abstract-partition``. The insertion started at 06:10, the views were written at 07:00.

.. figure:: partition-route-13.png

   Cell density of the final database (fill left out), with the ten SRAMs in green
   (``build/flow/rpe_partition/6_final.png``; the GDS picture is
   ``partition-route-13-gds.png``).

Cause of partition-route-12's misses
------------------------------------

Read in a scratch session on partition-route-12's final database and extraction at the
fast corner. The 150 port registers that came over 35 ps after the mean (up to +58.4 ps)
all hang under the 22 leaf buffers ``clkbuf_leaf_9_clk_regs`` to
``clkbuf_leaf_30_clk_regs``, already of the fastest threshold, which one net drives:
``clknet_4_4__leaf_clk_regs``, from ``clkbuf_4_4__f_clk_regs`` (``BUFx12_ASAP7_75t_SL``)
at (34.9, 91.3) um to leaves spread over about 30 um (``clkbuf_leaf_28_clk_regs`` at
(6.2, 111.2) um). Its stage took 65 to 84 ps from the driver's input to the leaves'
inputs, against 24 to 29 ps on its sibling nets (``clknet_4_5``, 17 leaves; ``clknet_4_2``,
10). The swaps after routing had nothing left to make faster there. The hold miss into
``u_fill_drain.page_read_sent`` had the same cause: its leaf (``clkbuf_leaf_20_clk_regs``)
is one of the 22.

.. code-block:: text

   clkbuf_4_4__f_clk_regs   BUFx12_ASAP7_75t_SL  input arrival 139.6 ps
   clkbuf_leaf_28_clk_regs  BUFx8_ASAP7_75t_SL   input arrival 223.6 ps  (22 loads on the net)
   clkbuf_4_5__f_clk_regs   BUFx12_ASAP7_75t_L   input arrival 140.7 ps
   clkbuf_leaf_40_clk_regs  BUFx8_ASAP7_75t_L    input arrival 164.9 ps  (17 loads on the net)

Changes
-------

- The insertion stage splits a clock net whose loads are all clock buffers, none of them
  an SRAM's, and whose stage takes over 60 ps at the fast corner: its loads are grouped by
  location into groups of about eight, the group nearest the driver stays on it, and each
  other group gets a buffer of the driver's master at its centre, driven from the
  driver's input net. Only the partition uses it.
- The wires of every signal net on a cell within 2 um in the same row or the next of a
  new, resized or moved cell are routed again, and so is the net on
  ``u_prefix_sum.g_group[2].group_store[64]$_DFF_P_/D``, where both of
  partition-route-12's trials stopped on DRT-1231.
- The partition's final stage reads ``5_eco2.odb``.

Trials of the split with ``INSERT_DRY=1`` (4 threads): at a bound of 45 ps it split four
nets, among them ``clknet_4_9__leaf_clk_regs`` (92.1 ps), which also clocks
``clkbuf_sram_6``; moving that SRAM's clock earlier took setup into ``u_meta_bank1``'s
write data to -82.5 ps. At 60 ps, with SRAM branches left, only ``clknet_4_4`` was split
and setup read -13.6 ps at one endpoint (``ch_fence_ready`` through three hold cells into
``u_fill_drain.fence_done``, now clocked earlier) on wire load models for the split nets.
A first reroute trial with the neighbouring nets (5 cells, no split) stood at 1,072 and
about 645 violations after one and a half passes when it was stopped for this run.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - insertion
     - one ``BUFx6f_ASAP7_75t_SL`` repeater for 75 of the 89 loads of ``place3154``'s
       net (345.7 ps); ``clknet_4_4__leaf_clk_regs`` split, ``insert_clock_split_1`` at
       (11.0, 105.5) um taking 6 leaves and ``insert_clock_split_2`` at (4.4, 107.6) um
       taking 7; port registers then +35.8/-39.5 ps of their mean at the slow corner and
       +41.8/-19.3 ps at the fast (split nets on wire load models); 12 hold buffers
       (hold -10.4 to +5.75 ps); setup -13.6 ps
   * - reroute
     - 15 cells added, 432 nets touched (402 beside the new cells), 417 wires removed;
       1,322, 202, 176, 3, 3 and 0 violations after six passes, 32.5 minutes, no DRT-1231
   * - swaps again (``5_eco2``)
     - on the routed extraction: setup -15.7 ps, hold +7.83 ps; port registers
       +36.7/-26.5 ps (slow) and +28.2/-13.5 ps (fast), then +27.6/-26.0 and +24.3/-13.3
       after 4 clock-cell swaps; no slew driver over 304 ps; 69 setup swaps to +18.09 ps;
       73 cells swapped in all, every wire kept
   * - final (sign-off's order: extraction, then SDC)
     - setup +7.32 ps, hold +7.83 ps, 11,183 um2, 58% utilization
   * - mean ``clk`` arrival at the 637 port registers (views)
     - 285.0, 213.5, 172.3 ps (slow, typical, fast), against 292.2, 220.5 and 179.3 ps in
       partition-route-12

Own checks
----------

- ``make check-scan-partition`` on the final database: every item passes, 16 chains.
- ``make check-layout-partition``: utilization 58.3% against 54 +- 3% (``signoff/pending``,
  utilization); every other item passes.
- ``scripts/gate_run.py scan --level rpe_partition`` (the partition's half of ``make
  scan-sim``) on ``6_final.v``: each of the 16 chains of 324 flops flushed end to end,
  SCAN SIM PASS.

Sign-off
--------

``make signoff-rpe_partition SIGNOFF_FLAGS='-j 6 --record'``, a whole run on the final
database, started at 07:04 with the three partition rows taken out of ``signoff/pending``
and beside the top's flow; it ended at 07:55.

.. code-block:: text

   PASS  electrical   31 of 31 items passed, 1262 s
   PASS  slack        90 of 90 items passed, 1264 s
   PASS  clocks       40 of 40 items passed, 2046 s
   PASS  faults       13 of 13 items passed, 862 s
   SIGNOFF PASS rpe_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - item
     - partition-route-12
     - partition-route-13
   * - setup, slow corner (func)
     - +5.0 ps at ``ch_wr_data[224]``
     - +8.53 ps at ``ch_wr_data[227]``; register to register +20.8 ps
   * - hold, fast corner (func and shift)
     - -18.9 ps at ``u_fill_drain.page_read_sent``
     - +7.83 ps at ``u_hit_port.capture_low[253]/SI``; outputs +35.0 ps
   * - slew, worst pin
     - 345.7 ps (29 pins over 320 ps)
     - 298.0 ps at the slow corner, 299.4 ps at the fast; none over
   * - port skew, ``clk``
     - 54.4 ps at the fast corner
     - 29.5 ps at the slow corner, 19.3 ps at the fast; none of 1,344 over 50 ps
   * - IR drop
     - 0.33%
     - 0.33% on VDD and on VSS

DRC, LVS, equivalence (``scan_en`` = 0), the bench on RTL (16 runs) and on the netlist
(gatesim, 24 items), coverage, mutants, crossings, constrained (40 of 40), exceptions
and sdc pass, and the faults group caught all 13 planted faults. Its ``--record`` wrote
the 16 figures to ``runs/signoff.csv`` (setup 8.53 ps, hold 7.831 ps, 58.218 mW).
``utilization`` (58.3%) stays in ``signoff/pending`` as a project check, not a
sign-off group.
