top-route-10: a trunk with a shared stem, test-mode hold without the function's exceptions
==========================================================================================

``make final-top`` at 8 threads on partition-route-11's final views (three corners), from
an empty top build folder on a new machine: synthesis, floorplan and placement as before,
then the tree and the stages after it. The changes since top-route-8:

- no partition is offset from the trunk's goal (``::trunk_target_skew`` empty);
- the global-route stage's hold repair on the shift and capture constraints first takes
  off the function's hold exceptions that those modes do not have, on ``rst_n`` and
  ``hresetn`` and between ``clk`` and ``hclk`` (``unset_path_exceptions``). OpenSTA keeps
  an SDC's exceptions when another is read over it, and clocks created again keep theirs
  (seen in a small OpenSTA session here), so top-route-8's repair never saw the -43.9 ps
  from ``hresetn`` that its sign-off read in shift;
- a repair of the top's own in that stage (``grt_level_repair`` in
  ``flow/sayama_rpe/grt_settings.tcl``): the ``tck`` tree's drivers whose loads come
  within a quarter of the slew limit, or 65 ps at a register's clock pin, are sized up,
  and chain hops whose registers hang under different taps are repaired to 50 ps of hold;
- the trunk runs from the ``clk`` port to a hub and from there along the shortest paths
  to its targets (below);
- the incremental routes that close the global-route stage may end with congestion
  (``::grt_allow_congestion``), which detailed routing then resolves (below).

The first run, without the hub and without the last change, stopped at the global-route
stage (below), and the tree and the stages after it were run again.

The first run's global-route stage
----------------------------------

The tree stage reached the trunk's goal of 846.9 ps (as top-route-7), every partition
within 10.5 ps of it, with setup -52.0 ps and hold -17.6 ps on the placement estimate.
The global-route stage found 72 hold misses with ``scan_en`` held (-112.4 ps), 42 hold
buffers went in on the shift constraints (worst -37.7 ps before), none were needed on
capture's, the ``tck`` repair sized up one driver (five nets over the bound, one of them
driven by the port itself), and 47 of the 87 chain hops across taps were under 50 ps
(worst +11.2 ps) and took 47 hold buffers (worst +50.5 ps after). The closing incremental
route then stopped the stage:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: grt.tcl, 298 GRT-0116

The first global route had needed 15 of its 30 rounds to clear its overflow. Trials of
the stage in scratch folders on the same tree database, each a change to a copy of the
scripts:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - A
     - ``-congestion_iterations 30`` on the closing incremental route
     - GRT-0116 again
   * - B
     - the top's own repair left out, congestion allowed
     - the incremental route again ended with congestion (GRT-0115), so the own repair is
       not its cause
   * - C
     - a full global route (30 rounds) after the own repair, before the closing repairs
     - overflow 0 after the full route, but its longer routes took 195 buffers in the
       next slew repair, and the stage ended at -103.9 ps of setup and -66.9 ps of hold
   * - D
     - the tree with the hub (below), the flow otherwise as in the first run
     - GRT-0116 again

The worst setup path on the global-route estimate (trial with congestion allowed,
-104.8 ps), into partition 4's ``ch_req_ready``, launched from the reference register
``u_job_queue.queue_job[0][631]`` at 887.0 ps down one branch of the trunk (14 delay
buffers of 26.5 ps each before its tap) and captured at the partition's pin 496.8 ps down
another; the two clock paths shared the trunk's root buffer alone. The input itself ran
through a 106.2 ps ``HB4xp67`` (``hold10270``) that the tree stage's hold repair had put
there.

.. code-block:: text

   400.0 1287.0 v input external delay
     1.8 1288.8 v ch4_req_ready (in)
   106.2 1395.1 v hold10270/Y (HB4xp67_ASAP7_75t_R)
    57.5 1452.6 v port_buffer_4124/Y (BUFx4_ASAP7_75t_R)
     2.1 1454.6 v g_part[4].u_part/ch_req_ready (rpe_partition)
   ...
   -104.8   slack (VIOLATED)

The hub
-------

``trunk_hub_tree`` (``flow/scripts/clock_trunk.tcl``) picks the lane node furthest from
the port from which the furthest target is reached within the port's own furthest path
(``::trunk_hub_slack_um`` 0): on this floorplan the die's centre, (189.2, 270.1) um,
452.2 um from the port, with the furthest target 421.7 um beyond it, against 873.9 um
from the port before. A slack of 100 um would have put the hub 519.3 um out and
lengthened the furthest path by 95.6 um. On the same placement the tree stage with the
hub reached a goal of 858.5 ps, put in 3 hold buffers instead of 10, and ended at
-46.3 ps and -13.3 ps. Per partition on the placement estimate (worst setup at the slow
corner and hold at the fast, ``scan_en`` held):

.. list-table::
   :header-rows: 1

   * - tree
     - inputs, setup
     - outputs, setup
     - inputs, hold
     - outputs, hold
   * - without the hub
     - -19.8 to +78.7 ps
     - -9.4 to +109.1 ps
     - -84.8 to +64.8 ps
     - -17.5 to +68.5 ps
   * - with the hub
     - +32.7 to +53.4 ps
     - +15.6 to +40.1 ps
     - -56.9 to -20.6 ps
     - +47.8 to +111.1 ps

(partition 3's inputs, whose worst setup is +581.8 ps on both, left out). The pin that
binds every partition's inputs is ``ch_rd_valid``, whose setup and hold slacks add up to
its window: 4.5 to 66.9 ps without the hub and 7.1 to 22.7 ps with it for partitions 0,
2, 4 and 7. The window is thus narrow either way, and most of it is the partition's own:
``ch_rd_valid`` fans out inside the partition, whose view gives it a long setup arc at
the slow corner and a long hold arc at the fast one.

The second and third runs of the global-route stage
---------------------------------------------------

With the hub and congestion allowed, the stage ended at -101.8 ps of setup and -10.3 ps
of hold: the repair on the shift constraints, which these modes' 10 ns period leaves
setup no say in, had put 106.2 ps ``HB4xp67`` cells on ``ch0_``, ``ch3_`` and
``ch7_req_ready``, whose hold shift and capture time as the function does, and the
function's setup into those partitions then read -101.8, -99.5 and -98.8 ps. That
repair is now the top's own (``grt_test_mode_hold``), with the paths that every mode
times alike (from the channel, job and bus inputs, to the outputs and into the
partitions) held out of it by hold exceptions taken off after it, so that their hold
stays with the function's repair, which sees their setup; grt.tcl's own pass
(``::grt_hold_by_mode``) is off at both levels. The next run stopped on its own log
check (STA-1551: the exceptions named the partitions' ``clk`` and ``tck`` pins, which
end no hold check), and the third, with those left out, is the one below.

Flow figures
------------

From the stage logs (``build/flow/sayama_rpe``), slow corner for setup, fast for hold:

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - notes
   * - clock tree
     - -46.3
     - -13.3
     - hub at (189.2, 270.1) um; goal 858.5 ps, every partition within 8.6 ps of it; 3
       hold buffers
   * - global route, after repair
     - -63.0
     - -9.5
     - hold with ``scan_en`` held: 1 buffer; shift: 61 (worst -75.5 ps before, at
       ``u_cdc_handshake.core_wdata[6]``, a ``clk``-``hclk`` path that only the test modes
       time); capture: 1; cross-tap chain hops: 49 of 87 under 50 ps, 49 buffers, worst
       +50.4 ps after; ``tck``: one driver sized up; 394 cells added; the incremental
       route ended with congestion (GRT-0115); the worst paths run from ``job_page`` and
       ``job_gen`` into ``u_job_queue.skid_entry``
   * - detailed route
     - 
     - 
     - 34 minutes; 8,557, 847, 431, 6 and 0 violations after its five passes
   * - after routing (ECO stage)
     - -54.9 before, +4.0 after in its session
     - -25.3 before, -22.0 after
     - 25 port-skew, 18 slew, 74 setup and 22 hold threshold swaps (127 cells, no cell
       added or moved); 4 size-ups left out, since a new footprint needs a reroute
   * - final extraction
     - -25.5 (TNS -66.4)
     - -22.0
     - 162,870 um2 with the partitions

On the final extraction the setup misses are partition 0's outputs
(``ch0_wr_data[236]``, -25.5 ps) and partition 1's (-2.0 ps), and the hold misses
partition 0's inputs (``ch0_req_ready``, -22.0 ps), ``tms`` into ``u_tap.state_q[6]``
(-13.5 ps) and ``u_job_queue.skid_entry[0][10]`` into ``enq_job[10]`` (-9.9 ps). Per
partition (worst over its input and output pins):

.. list-table::
   :header-rows: 1

   * - partition
     - inputs, setup
     - outputs, setup
     - inputs, hold
     - outputs, hold
   * - 0
     - +50.8
     - -25.5
     - -22.0
     - +88.1
   * - 1
     - +47.4
     - -2.0
     - -6.5
     - +56.4
   * - 2
     - +41.3
     - +5.2
     - +2.5
     - +75.7
   * - 3
     - +591.9
     - +7.6
     - -5.5
     - +92.4
   * - 4
     - +33.1
     - +7.9
     - +2.1
     - +85.9
   * - 5
     - +31.2
     - +5.4
     - +4.1
     - +21.8
   * - 6
     - +26.9
     - +9.1
     - +14.6
     - +55.3
   * - 7
     - +20.2
     - +15.9
     - +5.2
     - +82.4

Partition 0 leans late (short outputs' setup and inputs' hold, long inputs' setup and
outputs' hold). The reference register is ``u_job_queue.bus_job[1][15]`` both with the
three corners loaded and with the slow corner alone (mean arrival 761.5 ps at the slow
corner, the register within 0.1 ps of it), so on this database the flow's choice of
reference register is sign-off's.

A trial in a scratch session on the final database (not in the flow) swapped the trunk's
delay buffers at each partition's ``clk`` pin one threshold faster or slower, one at a
time while the least of its four slacks grew: partition 1 went from -6.5 to -1.8 ps with
three buffers to SLVT, and partition 0 took none, since its pin is the trunk's latest
target and has no delay buffer.

Sign-off (timing groups only)
-----------------------------

``signoff run signoff/sayama_rpe.toml --only slack,electrical,constrained -j 6`` on this
database with partition-route-11's views, into a folder of its own (``SIGNOFF PARTIAL``;
constrained took 42 minutes, the other two 9). No whole run was made.

- slack, 79 of 90 (top-route-8: 72, top-route-7: 69): setup -10.2 ps at the slow corner
  from ``job_gen[6]`` into ``u_job_queue.skid_entry[0][19]`` (5 endpoints, -31.2 ps in
  all) in func, bist and tap; output setup -9.5 ps at partition 0's
  ``ch0_wr_data[236]`` (3 endpoints, -16.4 ps in all); hold -9.9 ps at the fast corner
  from ``u_job_queue.skid_entry[0][10]`` into ``enq_job[10]`` in all five modes (4
  endpoints, 5 in shift and capture). Every other item passed, among them setup in
  shift and capture and hold at the slow and typical corners; the reset ports' hold in
  shift and capture (top-route-8: -43.9 ps) and the chain hops (-37.2 ps) no longer
  appear;
- electrical, 16 of 31: slew over 320 ps at 6 pins at the slow corner and 3 at the
  typical and fast, 379.5 ps at ``_27148_/B`` and 338.9 ps at ``_33292_/A1`` worst; every
  capacitance and fanout item and every port's buffer passed;
- constrained, 40 of 40.

.. code-block:: text

   fail setup/func/SS: -0.010191 ns (at least 0), job_gen[6] to u_job_queue.skid_entry[0][19]$_DFFE_PP_/D; 5 of 10844 endpoints miss, by 0.03115 ns in all
   fail output_setup/func/SS: -0.009497 ns (at least 0), g_part[0].u_part/ch_wr_data[236] to ch0_wr_data[236]; 3 of 4730 endpoints miss, by 0.01643 ns in all
   fail hold/func/FF: -0.009901 ns (at least 0), u_job_queue.skid_entry[0][10]$_DFFE_PP_/QN to u_job_queue.enq_job[10]$_SDFFE_PN0P_/D; 4 of 10966 endpoints miss, by 0.034 ns in all
   fail slew/func/SS: 6 pins over; worst _27148_/B 0.3795 ns (at most 0.32), _33292_/A1 0.3389 ns (at most 0.32)

Sign-off read the outputs of partition 0 at -9.5 ps where the flow's final report read
-25.5 ps, and partition 0's inputs' hold above -9.9 ps where the flow read -22.0 ps;
since the reference register is the same in both, the gap lies elsewhere and was not
isolated.

The hand-off views of this run and partition-route-11 were written by ``make handoff``
and read back by ``make check-handoff`` (every item passed, 264 s), and
``make check-handoff-bad`` failed the read-back on each of its four bad inputs
(``doc/integration.rst``, Read-back).

Own checks on this database: ``make check-clocks-top`` fails clocks/levels for
partitions 0, 1 and 5 (+60.3, +66.7 and +66.8 ps against +-60 ps; the others +49.4 to
+58.0 ps). ``make flat-timing FLAT_SOURCE=flow`` (both netlists with the flow's final
extraction, 12 minutes at 5 sessions) read setup -35.3 ps at the slow corner (105
endpoints) and hold -13.8 ps at the fast corner (6 endpoints) in func, bist and tap, all
on boundary paths, and in shift and capture setup +561.7 ps and hold -13.8 ps; its default
source took the placement estimate, since no whole sign-off run of the top had left its
parasitics, and read -74.0 and -64.9 ps on it. The scan flush, the four-state run and the
BIST run on the netlists were not run on it.

Whole sign-off run
------------------

``signoff run signoff/sayama_rpe.toml -j 6 --record`` on this database with
partition-route-11's views and its whole sign-off run beside it, started at 05:20 and ended at
about 08:05 of the session after this run's (the faults group alone 4,991 s), recorded into ``runs/signoff.csv``: **SIGNOFF FAIL**, 25 groups
passed; slack, clocks and electrical open under their pending rows; levels and faults
failed; frozen, antenna, rebuilt and record not applicable.

- slack 79 of 90, electrical 16 of 31 and constrained 40 of 40, as in the run of those
  groups alone above;
- clocks 50 of 55: port skew within its bounds at every corner (``clk`` 37.7 ps at the
  slow corner, against 50 ps), clock slew 66.4 ps at the typical corner at
  ``u_tap.u_done_sync.meta_q`` against 60 ps in every mode;
- ir: 1.38% on VDD and 1.41% on VSS against 1.9% (9.64 and 9.88 mV, at partitions 0 and
  3), with each partition at the 58.24 mW of its own run; power 477 mW on the workload at
  the typical corner, 466 mW of it the partitions';
- drc, lvs, routing, parasitics, corners, sdc, exceptions, crossings, rtl, equiv,
  gatesim, bench, coverage, mutants and the rest passed;
- levels: its one failing item was the pending row ``sayama_rpe:levels``, under which
  nothing failed any more ("remove the row"): the partition's whole run passes;
- faults 11 of 12: ``c2_scan_hops_unbounded`` was not caught: with the patch the
  ``constrained`` group still passed all 40 items on this database ("no item of
  constrained went from pass to fail"). C1's fault failed slack as planted. Which check
  sees the unbounded hops of C2 on this layout was not found in this session.

.. code-block:: text

   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row sayama_rpe:levels: remove the row
   FAIL  faults       11 of 12 items passed, 4991 s
           fail c2_scan_hops_unbounded: no item of constrained went from pass to fail
   SIGNOFF FAIL sayama_rpe (not signed off): 25 passed; failed: levels, faults; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, record
