partition-route-9: slew repaired again after the global route's incremental route
=================================================================================

The frozen RTL at 8 threads, restarted at the global-route stage from partition-route-7's
clock-tree database (the placement and the tree are that run's), with two changes:

- the global-route stage runs its slew repair again while the estimate after its
  incremental route has misses (``flow/scripts/grt.tcl``). partition-route-8's stage had
  ended with 8 misses on its own last estimate (360.0 ps at ``_49471_/A``), which
  detailed routing kept to sign-off; here round 0 found 8 and round 1 none;
- the repair after routing swaps the drivers of data nets within 5% of the slew limit to
  a faster threshold where hold stays met (``flow/scripts/slew_swap.tcl``). It found no
  such driver in this run.

.. figure:: partition-route-9.png

   Cell density of the final database (fill left out), with the ten SRAMs in green.

.. figure:: partition-route-9-gds.png

   The GDS from M3 up.

Flow figures
------------

From the stage logs (``build/flow/rpe_partition``):

- global-route stage: 393 cells added by repair; setup +1.1 ps and hold +7.8 ps on its
  parasitics;
- detailed route: 65 minutes at 8 threads;
- ECO stage: port skew at the slow corner +22.3/-37.7 ps and at the fast +36.0/-26.8 ps
  after 19 clock-cell swaps, the remaining registers beyond 35 ps being ones the swaps
  could not move further; 30 threshold swaps in all; final extraction: setup +20.1 ps,
  hold +4.3 ps, no slew miss;
- 58% utilization in the final database (11,061 um2 of cells and macros).

Sign-off
--------

``signoff run signoff/rpe_partition.toml -j6 --record``, whole run, on this database:
SIGNOFF FAIL, 27 groups passed, failed slack and electrical.

- electrical: every limit met; the group failed only on the pending row that named
  partition-route-8's 21 slew pins, which is now removed;
- slack: 85 of 90; hold at the fast corner misses by 1.06 ps (0.88 ps in shift) at one
  endpoint of 11,523, the input ``ch_rd_data[131]`` into ``u_fill_drain.read_data[131]``;
  setup is met (+5.6 ps);
- DRC, LVS, IR, routing, gatesim, mutants, faults, clocks (port skew within 50 ps at
  every corner) and the other groups pass.

The figures went to ``runs/signoff.csv``. The hold miss is listed in ``signoff/pending``.
