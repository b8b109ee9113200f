top-route-12: slew repeaters on the extraction, and hold cells for the test modes
===================================================================================

The top's insertion stage and the stages after it, run again in the main build folder on
top-route-11's swapped database (``5_eco.odb`` and its extraction ``5_eco_input.spef``,
which are top-route-10's routed database after the first ECO stage) with
partition-route-11's views: ``make`` of the top's GDS at 8 threads, which ran the insertion
stage, the ECO stage again and the final stage. Nothing before the insertion stage
changed.

Causes found on top-route-11
----------------------------

Read in a scratch session on top-route-11's final database and extraction, and in that
run's insertion log:

- ``wire8516/A`` (466.5 ps at sign-off, 329.6 ps in top-route-10): the pin's net was
  driven by ``wire10805``, a ``BUFx2_ASAP7_75t_SL`` that the insertion stage's
  ``repair_design`` had added at (130.8, 266.9) um, 172 um from the net's only load at
  (86.5, 138.4) um. The stage's log shows why: ``[WARNING EST-0027] no estimated
  parasitics. Using wire load models.`` The nets whose pins change have no parasitics in
  that session, so ``repair_design`` sized and placed its 27 buffers on wire load models.
- ``_33292_/A1`` (338.7 ps): the net ``part_done_status[15]`` runs 229 um from partition
  7's output pin at (355, 23) um up the east strip to its load at (357, 252) um; the
  repair left it.
- ``rst_n`` into ``u_core_reset_sync.meta_q`` (hold -6.1 ps in shift and capture): the
  function's constraints hold the reset ports out of hold (``resets.sdc``), and the
  insertion stage timed the function only.
- The wires over the slew limit run from the channel above a partition to the channel
  below it (128 um across the partition) or along the strips; a repeater halfway along
  most of them would stand over a partition.

Changes
-------

- ``flow/sayama_rpe/eco_insert.tcl``: ``repair_design`` is no longer run. Each load pin
  within 10 ps of the 320 ps limit on the extraction gets a ``BUFx6f_ASAP7_75t_SL``
  halfway between the net's driver and that pin, or, where that point lies over a
  partition, just outside an edge of that partition, where the path through there is at
  most 1.4 times the direct one and each of its two parts at least 30% of it; the
  repeater drives the loads nearer to it than to the driver.
- The same stage then reads the shift and capture constraints (with the function's reset
  and crossing exceptions taken off first, and the paths that every mode times alike held
  out as in the global-route stage), lists the endpoints under 5 ps of hold, reads the
  function's setup at each on the function's constraints, and where that exceeds 50 ps
  puts the cell of its list that leaves the most of the lesser of its hold margin and
  that setup less the delay it adds.
- ``INSERT_DRY=1`` stops the stage before placement, for trials.
- ``scripts/check_clocks.tcl`` finds sign-off's slow extraction under the name sign-off
  gives it (``SS.spef``).

Trials of the new stage with ``INSERT_DRY=1`` in scratch sessions (4 threads) placed the
repeaters at the load's end of the wire, where the nearest edge of the partition lay
(first version), and read a capture-mode setup of -455 ps at the synchronizer, the
function's ``set_max_delay`` from ``rst_n`` having stayed in the session (OpenSTA keeps
an SDC's exceptions when another is read over it); both were mended before the run.

The insertion stage
-------------------

From ``5_insert.log``:

- slew: repeaters on 7 nets, ``_21175_/E`` (326.8 ps), ``_21322_/A1`` (312.2),
  ``_27148_/B`` (379.5, at (186.0, 202.6) um in the channel between the two partition
  columns), ``_33292_/A1`` (339.8, in the channel at (356.3, 138.1) um), ``_33355_/A1``
  (330.2), ``g_part[3].u_part/job_page[17]`` (317.4) and ``place7803/A`` (334.2); two
  left: ``wire8516/A`` (329.6 ps; its paths through the channels beside partition 2 are
  1.6 times as long as the direct one) and ``place7833/A`` (317.0 ps, under the limit);
- clock slew: the same drivers sized up and the same five clock repeaters as in
  top-route-11;
- hold in the function: the repair added 2 hold buffers, and the stage's own pass put
  ``HB1xp67_ASAP7_75t_SL`` before partition 0's ``ch_rd_valid``
  and ``HB2xp67_ASAP7_75t_L`` before its ``ch_req_ready``, as in top-route-11;
- hold in shift and capture: one endpoint under 5 ps, ``u_core_reset_sync.meta_q/D``
  (-4.42 ps in the session), which took an ``HB4xp67_ASAP7_75t_R`` (+10.80 ps; the
  function's setup there 852.2 ps);
- 17 cells added, 3 resized, none moved, 39 nets touched, 22 wires removed (top-route-11:
  36, 4, 79 and 43); detailed routing stood at 1,090, 199, 199 and 0 violations after its
  four passes, 34 minutes.

The ECO stage again (``5_eco2.odb``) swapped 4 cells; the final stage read setup +5.27
ps at the slow corner and hold +6.75 ps at the fast corner (TNS 0), 162,872 um2 with the
partitions, 80% of the top's core with the partitions counted.

Whole sign-off run
------------------

``signoff run signoff/sayama_rpe.toml -j 12 --record`` on this database with
partition-route-11's views and that partition's whole run, started at 15:17. Every group
but ``faults`` had reported within 2,847 s:

- slack, 90 of 91: every setup, output and hold item of every mode and corner met; its
  one failing item was the pending row ``sayama_rpe:slack``, under which nothing failed
  any more, and the row is gone. Worst setup +5.05 ps at the slow corner (partition 1 to
  the output ``ch1_wr_data[215]``), worst hold +4.92 ps at the fast corner (the input
  ``ch1_req_ready`` into partition 1), in func, bist and tap and in shift and capture
  alike; setup of shift and capture +561.0 ps. By mode and corner (ps):

  .. list-table::
     :header-rows: 1

     * - mode
       - setup SS
       - setup TT
       - setup FF
       - hold SS
       - hold TT
       - hold FF
     * - func, bist, tap
       - +5.05
       - +132.09
       - +173.53
       - +28.48
       - +18.84
       - +4.92
     * - shift, capture
       - +560.96
       - +668.87
       - +737.62
       - +24.12
       - +18.84
       - +4.92

- electrical, 16 of 31: slew over 320 ps at one pin in each of the five modes at each
  corner, ``wire8516/A`` (329.3 ps at the slow corner, 325.9 and 325.4 ps at the typical
  and fast), the net that the insertion stage left (above); ``_33292_/A1`` and the other
  pins of top-route-11 are within the limit;
- clocks 55 of 55, constrained 40 of 40, exceptions, sdc, routing, drc, lvs, corners,
  parasitics, levels, goals and the rest passed; ir 1.38% on VDD and 1.41% on VSS
  (9.64 and 9.88 mV), as top-route-10 and -11.

.. code-block:: text

   OPEN  electrical   16 of 31 items passed, 926 s
           fail slew/func/SS: 1 pins over; worst wire8516/A 0.3293 ns (at most 0.32)
   FAIL  slack        90 of 91 items passed, 927 s
           fail pending/*: nothing fails under the pending row sayama_rpe:slack: remove the row
   PASS  ir           2 of 2 items passed, 1924 s
   PASS  drc          3 of 3 items passed, 2442 s
   PASS  clocks       55 of 55 items passed, 2729 s
   PASS  constrained  40 of 40 items passed, 2732 s
   PASS  levels       1 of 1 items passed, 0 s

The faults group, which plants each fault in a copy of the project and runs the groups
that must catch it one session at a time (the C1 entry's slack and the C2 entry's
constrained on this layout, each with its own extraction), was still running at this
landing, so the run has no verdict here; whether it reaches ``runs/signoff.csv`` depends
on its ending before the landing. The C2 fault's patch was seen to fail ``constrained``
(3 of 40 items) on top-route-11's layout in a run of that group alone on a patched copy
(``doc/design_review.rst``).

Own checks and hand-off
-----------------------

- ``make check-clocks-top`` with the flow's final extraction (``CHECK_SPEF``): partitions
  +49.2 to +78.3 ps from the top's launch registers, 0, 1, 4 and 5 over 60 ps (+78.3,
  +70.9, +66.2 and +75.3 ps), as top-route-11: the insertion changed no clock cell but
  the same five repeaters. The second ECO stage's clock swaps made no trial, since they
  act only while some check misses.
- ``make flat-timing FLAT_SOURCE=flow FLAT_JOBS=2`` (both final netlists and
  extractions, partition-route-11): setup -33.3 ps at the slow corner in func, bist and
  tap (154 endpoints, -1,515.1 ps in all; worst ``ch7_hit_req_page[10]`` into
  ``g_part[7].u_part/u_hit_port.page1[10]``, a boundary path), hold met in every mode
  (0.0 ps at ``ch3_req_ready`` into partition 3, 16.1 ps at the slow corner); shift and
  capture setup +561.0 ps. top-route-10 read -35.3 and -13.8 ps.
- ``make handoff`` wrote the views of this run and partition-route-11 (40 files), and
  ``make check-handoff`` read them back: HANDOFF READBACK PASS, 58 items, 405 s; the top's
  func, bist and tap at setup +5.3 ps and hold +6.7 ps, shift and capture at setup
  +561.0 ps and hold +6.7 ps in the read-back's sessions. The top's abstract LEF and pin
  table, which that make took from top-route-11's, were written again from this run's
  database in a scratch folder and are byte for byte the same.
