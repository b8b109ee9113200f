top-route-11: the repair after routing, timed as sign-off times it, with cells where no swap reaches
====================================================================================================

The stages after detailed routing of the top, run again on top-route-10's routed database
(``5_route.odb``, copied into a build folder of its own) with partition-route-11's views:
``make final-top`` at 8 threads, which ran the ECO stage, the two new stages after it
(insertion, and the ECO stage again) and the final stage. Nothing before detailed routing
changed, so placement, the tree, the global route and the detailed route are
top-route-10's.

Why the flow and sign-off read the ports apart
----------------------------------------------

Sign-off's slack group read top-route-10's job inputs into ``u_job_queue.skid_entry`` at
-10.2 ps where the flow's final report read +5.8 ps, and partition 0's output
``ch0_wr_data[236]`` at -9.5 ps where the flow read -25.5 ps; the two paths were the same
cell for cell. The gap is the port budgets' reference register. Each port's delay counts
from the clock arrival of the register that ``at_mean_arrival`` (the sign-off command's
``sdc.tcl``) names in the SDC, the register nearest the mean arrival of the clock's
registers. Sign-off reads the extraction first and the SDC after it. Every flow stage read
the SDC first, before any parasitics, and the register named then was
``u_job_queue.bus_job[1][44]``, whose routed arrival lies 16.0, 13.9 and 12.1 ps before
the mean at the slow, typical and fast corners (745.4, 570.3 and 470.7 ps against 761.5,
584.2 and 482.8 ps, measured in a scratch session on top-route-10's final extraction).
Sign-off's single-corner sessions named ``u_job_queue.bus_job[1][15]`` (slow),
``u_job_queue.queue_job[1][158]`` (typical) and ``u_job_queue.bus_job[1][75]`` (fast),
each within 0.02 ps of its corner's mean. A scratch session that read the extraction
before the SDC named ``bus_job[1][15]`` and read the same figures as sign-off to the
hundredth of a ps (setup -10.19 ps at ``skid_entry[0][19]``, -9.50 ps at
``ch0_wr_data[236]``, hold -9.90 ps at ``enq_job[10]``).

The same holds for the partition: run on partition-route-11's databases with the SDC read
after the extraction, its final report reads setup +6.24 ps and hold +3.56 ps, where it
read +20.10 and +5.42 ps before and sign-off reads +5.6 and +3.6 ps; the 5.4 ps between
the flow's hold and sign-off's on partition-route-9, which the specification put down to
neither the extraction nor the paths, was this.

Changes
-------

- ``flow/scripts/finish.tcl`` reads the SDC after the final extraction at both levels, so
  that the final report's figures are sign-off's. Nothing it writes besides the report
  depends on the SDC: run on partition-route-11's databases, the ECO and final stages
  with the new scripts wrote the same swap list, netlist and DEF byte for byte, and a
  SPEF that differs in its date line alone.
- ``flow/scripts/eco.tcl``: ``::eco_sdc_after_parasitics`` (0 by default, 1 at the top)
  reads the SDC after the extraction; a cell that the setup repair sizes up, which the
  stage cannot keep without a reroute, keeps its footprint and takes the new cell's
  threshold (top-route-10's stage left out four such cells, among them the port buffer
  of ``ch0_wr_data[236]``, whose setup its session had met); the level's own swaps
  (``eco_level_swaps``) run after the setup swaps and before the hold swaps; and the
  stage's source and target databases can be named (``ECO_SOURCE``, ``ECO_TARGET``), so
  that a level can run it again.
- ``flow/sayama_rpe/eco_settings.tcl``: the kit's hold cells are released for threshold
  swaps, and the top's own swaps move clock arrivals (below).
- ``flow/sayama_rpe/eco_insert.tcl``, a new stage after the ECO stage, adds the cells
  that no swap can stand in for and reroutes the nets they touch, and the ECO stage runs
  again on its database (``5_eco2.odb``), which the final stage reads
  (``flow/flow.mk``).

Clock swaps
-----------

For the worst failing endpoint, each clock cell of the launching and the capturing
register's branch below the trunk's shared buffers is tried one threshold step in the
direction that helps it, one at a time, and the step that raises the least slack over
setup at the slow corner and hold at every corner the most (or keeps it and lowers the
negative slack) is kept, as long as no check's worst slack falls below 5 ps or below where
it stood, and no port register ends further than 35 ps from its corner's mean than it
was. The branches of the reference registers are left alone. A step on all 28 top taps at
once, later or earlier, is tried first each round; it was never kept.

In the first ECO stage (on top-route-10's routed database, whose figures with sign-off's
reference register were setup +5.22 ps and hold -22.08 ps at the fast corner before the
clock swaps):

.. code-block:: text

   skew swap: clkbuf_3_4_0_tck_regs BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_SL, least slack -22.08 -> -19.56 ps (for tms to u_tap.state_q[6]$_DFF_PN0_/D)
   skew swap: clkbuf_slew_6 BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL, least slack -19.56 -> -18.30 ps (for tms to u_tap.state_q[6]$_DFF_PN0_/D)
   skew swap: clkbuf_4_0_0_clknet_tap_16 BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R, ... (for u_job_queue.skid_entry[0][10] to u_job_queue.enq_job[10], min -17.94 ps)
   ...
   skew swap: clkbuf_trunk_delay_285 BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_SL, ... (min -0.49 ps)
   skew swap: 10 clock cells swapped in 149 trials, least slack -18.30 ps, negative slack -45.7 ps

``enq_job[10]``'s hold went from -17.94 to -0.49 ps by taking tap 16 (the skid registers')
later and tap 1 (``enq_job``'s) earlier, where every data cell of the path was already of
the slowest threshold. A first version without the guard on each check's worst slack let
the skid registers' later clock take ``skid_entry[0][45]`` to ``enq_channel[0]`` to
-0.02 ps of setup; the guard keeps such steps out.

First ECO stage alone, at sign-off
----------------------------------

``signoff run signoff/sayama_rpe.toml --only slack,electrical,clocks -j 4`` on the first
ECO stage's database with its final stage (before the insertion stage existed; SIGNOFF
PARTIAL):

- slack, 85 of 90 (top-route-10: 79): every setup item met (+5.07 ps), hold -9.7 ps at the
  fast corner at partition 0's ``ch_req_ready`` in every mode (3 endpoints, 4 in shift and
  capture);
- electrical, 16 of 31: the six slew pins of top-route-10 (379.5 ps at ``_27148_/B``);
- clocks, 50 of 55: 66.4 ps of clock slew at the typical corner at
  ``u_tap.u_done_sync.meta_q`` against 60 ps, as on top-route-10.

The insertion stage
-------------------

The stage (``flow/sayama_rpe/eco_insert.tcl``) on the first ECO stage's database, with that
stage's extraction read from its file:

- the electrical repair on the extraction put 27 buffers on 27 nets and resized one cell;
- clock slew: the drivers of ``u_job_queue.bus_job[1][14]`` (``BUFx8`` to ``BUFx10``),
  ``u_tap.u_fail_sync.meta_q`` (``BUFx6f`` to ``BUFx10``) and ``u_tap.u_done_sync.meta_q``
  (``BUFx6f`` to ``BUFx12`` in three steps: 70.7, 68.9, 66.7 ps) were sized up, and five
  register clock pins still over 60 ps got a ``BUFx4`` beside them: ``u_done_sync.meta_q``
  (66.0 ps) and the ``tck`` pins of partitions 0, 3, 4 and 7 (223.9, 168.1, 123.2 and
  140.2 ps, which sign-off's clock slew items do not count); the partitions' ``clk`` pins
  (63.1 to 64.2 ps, driven by the trunk) were left;
- hold: the repair added 2 hold buffers and left partition 0's ``ch_req_ready``; the
  stage's own pass then tried each cell of its list before the pin and kept
  ``HB2xp67_ASAP7_75t_L`` there (hold -9.24 to +7.20 ps, setup +52.49 to +10.67 ps, in that
  session without the two nets' wires) and ``HB1xp67_ASAP7_75t_SL`` before ``ch_rd_valid``
  (+1.40 to +10.90 ps, setup +34.41 to +14.10 ps);
- 36 cells added, 4 resized, none moved, 79 nets touched, 43 wires removed; detailed
  routing stood at 2,591, 208, 202 and 0 violations after its four passes.

The ECO stage again on that database (``5_eco2.odb``) swapped 6 cells and took no clock
step; the final stage read setup +5.20 ps at the slow corner and hold +6.68 ps at the fast
corner (TNS 0), 162,873 um2 with the partitions.

A first run of the second ECO stage crashed in its hold swaps (signal 11 in
``sta::Path::vertex`` under ``get_property``, in the second round), as one of two runs of
the partition's ECO stage with the new scripts had; ``hold_swap.tcl`` now brings the
timing up to date before each round, and the stage was run again. That run of the first
ECO stage's log was lost: an unintended restart of the stage, stopped at once, wrote over
``5_eco.log``; its swap list and database stand, and the lines above were copied from the
log before.

Sign-off
--------

``signoff run signoff/sayama_rpe.toml --only slack,electrical -j 3`` on this run's final
database (SIGNOFF PARTIAL):

- slack, 88 of 90 (top-route-10: 79): every setup, output and hold item of func, bist
  and tap met (setup +4.96 ps at the slow corner), and setup of shift and capture; hold in
  shift and capture 6.1 ps short at the fast corner from ``rst_n`` into
  ``u_core_reset_sync.meta_q``, a path that only the test modes time (the function holds
  the reset ports out of hold), which the repair after routing does not time;
- electrical, 16 of 31: slew over 320 ps at 2 pins (top-route-10: 6), 466.5 ps at
  ``wire8516/A`` (329.6 ps before, at the end of a 278 um net driven by ``wire8517``; the
  cause of the rise was not traced) and 338.7 ps at
  ``_33292_/A1`` (unchanged; why the electrical repair left its net was not traced).

.. code-block:: text

   fail hold/shift/FF: -0.006131 ns (at least 0), rst_n to u_core_reset_sync.meta_q$_DFF_P_/D; 1 of 10972 endpoints miss, by 0.006131 ns in all
   fail slew/func/SS: 2 pins over; worst wire8516/A 0.4665 ns (at most 0.32), _33292_/A1 0.3387 ns (at most 0.32)
   figures: period_ns=1 setup_slack_ns=0.004963 hold_slack_ns=-0.006131

Whole sign-off run
------------------

``signoff run signoff/sayama_rpe.toml -j 12 --record`` on this database with
partition-route-11's views and that partition's whole run, started at 09:23. Every group
but ``faults`` had reported within 2,839 s:

- slack 88 of 90 and electrical 16 of 31, as in the run of those groups alone above;
- clocks: every item of every mode and corner met, the clock slew at
  ``u_tap.u_done_sync.meta_q`` among them (66.4 ps in top-route-10); the one failing item
  was the pending row ``sayama_rpe:clocks``, under which nothing failed any more, and the
  row is gone;
- ir 1.38% on VDD and 1.41% on VSS (as top-route-10), drc, lvs, routing, constrained,
  exceptions, sdc, corners, parasitics, levels and the rest passed.

.. code-block:: text

   OPEN  slack        88 of 90 items passed, 1066 s
   OPEN  electrical   16 of 31 items passed, 1064 s
   FAIL  clocks       55 of 56 items passed, 2678 s
           fail pending/*: nothing fails under the pending row sayama_rpe:clocks: remove the row
   PASS  levels       1 of 1 items passed, 0 s

The faults group was still running at this landing (its ``c2_scan_hops_unbounded``
entry, whose ``constrained`` run took most of top-route-10's whole run), so the run has no
verdict here and its figures are not in ``runs/signoff.csv``; the partition's row and
top-route-10's stand there.

Own checks
----------

``make check-clocks-top`` with the flow's final extraction (``CHECK_SPEF``): partitions
+49.2 to +78.2 ps from the top's launch registers, 0, 1, 4 and 5 over 60 ps (+78.2,
+71.0, +66.2 and +75.3 ps); without that variable the check estimated the parasitics
from a fresh global route, because it looks for a sign-off SPEF named ``*slow*`` and
sign-off names it ``SS.spef``, and read +49.5 to +68.2 ps there. The clock swaps took the
top's tap 1 earlier and tap 16 later, and the top-wide later step that would close this
was never kept. Flat timing was not run on this database.

Trials of the reroute, on the first ECO stage's database in scratch folders:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - one hold cell, no extraction in the session
     - an ``HB4xp67`` on ``ch0_req_ready``'s net, its wire taken off, ``global_route
       -start_incremental`` and ``-end_incremental``, ``detailed_route``
     - 31 violations after 10% of the first pass and 133 after 60% (stopped there); the
       pass ran at the pace of a whole route, 3 threads
   * - insertion with the extraction in the same session
     - the stage as first written: extraction, electrical repair, hold repair, 29 cells
       and 66 nets, the same reroute
     - 207,511 violations after 10% of the first pass and 440,639 after 30%; stopped
   * - insertion with the extraction read from a file
     - the same, with the ECO stage's extraction read instead
     - 2,328 violations after the first pass, 207 after the second and 201 after the
       third, total wire length 635,367 um against 635,254 um before; stopped in the
       fourth pass for the stage's next version

Hand-off
--------

``make handoff`` wrote the views of this run and partition-route-11 (40 files under
``build/handoff``), and ``make check-handoff`` read them back: HANDOFF READBACK PASS, 55
items, the top's func, bist and tap modes at setup +5.2 ps and hold +6.7 ps, shift and
capture at hold -4.3 ps in the read-back's sessions.
