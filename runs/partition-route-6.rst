partition-route-6: the partition with the global-route stage's second repair
===========================================================================

The frozen RTL through every stage to GDS at 8 threads, with the flow of trial B in
``runs/partition-trial-grt.rst``: the tree without the builder's dummy loads, BUFx2 on
input ports (BUFx4 stays on outputs), and a second electrical and hold repair after the
first hold repair on global-route parasitics. Placement is partition-route-5's, which
the scripts rebuild exactly. Detailed routing may run twelve passes, and the repair
after routing swaps thresholds to a setup margin of 20 ps.

.. figure:: partition-route-6.png

   Cell density of the final database (fill left out), with the ten SRAMs in green.

.. figure:: partition-route-6-gds.png

   The GDS, M3 and up.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (flow, slow corner for setup, fast for hold)
   * - clock tree
     - setup +45.4 ps, hold +12.2 ps on the placement estimate; 606 port registers
       within 13.4 ps of their mean (341.8 ps) after one delay buffer; no dummy loads
   * - global route
     - 730 ports buffered, no overflow; setup -146.7 ps and hold -34.5 ps before
       repair, -12.4 ps and +10.6 ps after it (236 cells added, 11,036 um2, 57%)
   * - detailed route
     - 14,552, 2,487, 2,258, 63, 6, 5, 5 and 0 violations after its eight passes
   * - repair after routing
     - setup -39.5 ps and hold +2.7 ps on the routed extraction; 19 threshold swaps to
       +5.7 ps with a 5 ps margin, 60 swaps to +19.7 ps with the 20 ps margin
   * - final
     - 11,036 um2 of cells and macros, utilization 57.5% (own check)

The first route of this placement was run with the former bound
(``-droute_end_iter 6``, seven passes) and stopped at five violations (an M2 short and
four M3 spacings to VSS), which the eighth pass cleared.

Against partition-route-5, the final database holds 2,191 hold cells (221.6 um2, from
2,322 and 234.7 um2), no dummy clock loads (from 63.6 um2), and 730 port buffers of
62.7 um2 (from 74.6 um2). The ``scan_en`` tree that placement builds from 274
BUFx16f cells (87.9 um2) is the largest item left that serves only the tester; barring
the largest buffers there changed the placement and was dropped with trial A.

Sign-off
--------

Whole runs of ``signoff run signoff/rpe_partition.toml -j 5 --record``, the first on
the final database with the 5 ps ECO margin and the last with 20 ps. Between them, a
run on the 20 ps database gave FAIL on the pending slack row alone, since nothing under
it failed any more, and the row was removed. The last run is the one in
``runs/signoff.csv``::

   SIGNOFF OPEN rpe_partition (not signed off): 27 passed; open: clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - partition-route-5
     - partition-route-6, ECO margin 5 ps
     - partition-route-6, ECO margin 20 ps
   * - verdict
     - FAIL, 24 passed
     - OPEN, 26 passed (slack, clocks, electrical open)
     - OPEN, 27 passed (clocks, electrical open)
   * - setup, func, bist and tap, SS / TT / FF
     - +7.3 / +145.0 / +212.9 ps
     - -7.2 / +122.4 / +197.2 ps (``ch_wr_data[235]``, 6 of 620 outputs)
     - +8.1 / +128.9 / +196.6 ps
   * - hold, every mode, SS / TT / FF
     - +22.6 / +21.6 / -0.9 ps
     - +27.0 / +17.5 / +2.7 ps
     - +27.0 / +17.5 / +2.1 ps
   * - setup, shift and capture, SS
     - +592.8 ps
     - +606.3 ps
     - +606.3 ps
   * - slew over 320 ps (SS / FF / TT pins)
     - 38 slew, 3 capacitance
     - 30 / 21 / 1 (worst 367.1 ps at ``_45230_/A2`` beside ``hold4958``)
     - 30 / 21 / 1, as before
   * - port skew, slow corner (limit 50 ps)
     - 58.9 ps (78 of 1,344)
     - 68.3 ps (79 of 1,344, ``u_hit_port.ch_hit_rsp_data[114]``)
     - 68.3 ps, as before
   * - utilization (own check)
     - 58.0%
     - 57.5%
     - 57.5%

The output miss of the first run is the write buffer's read select into the output
budget, which the flow's extraction put 12.9 ps above sign-off's (+5.7 ps in the flow);
the 20 ps margin covers that difference, and every slack item passes (setup +8.1 ps at
the slow corner, hold +2.1 ps at the fast). The port registers that miss sit behind the
hit port's response clock gate, whose routed branch comes later than the tree stage's
estimate (partition-route-5); the tree balances only the port registers reached through
buffers, and the trials that rebalanced them on the global route were dropped
(``runs/partition-trial-grt.rst``). The slew misses are on long nets of hold cells and
their loads after routing, below the global route's estimate that the second
electrical repair met.

Every other check passes in both runs: LVS trace, DRC, routing, equivalence, gate-level
simulation, crossings, bench, coverage, mutants, the thirteen planted faults, IR drop,
power, constrained, exceptions and the die-area goal.
