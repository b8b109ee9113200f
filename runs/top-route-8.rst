top-route-8: partitions skewed by their port paths, hold repaired by mode, hold and slew swaps
===============================================================================================

``make final-top`` at 8 threads from the floorplan, on partition-route-10's final views
at three corners, on the scripts of ``top-route-7`` with three changes:

- each partition is balanced to an intended offset from the trunk's goal
  (``::trunk_target_skew`` in ``flow/sayama_rpe/cts_settings.tcl``: partitions 0 to 7 at
  -11, -11, -29, -32, +35, +28, +19 and +15 ps), read from top-route-7's port paths, within
  14 ps either way;
- the global-route stage repairs hold with ``scan_en`` held at 0 and then on the shift and
  capture constraints (``::grt_hold_by_mode``);
- the repair after routing swaps drivers near the slew limit to a faster threshold and
  the data cells of endpoints under 10 ps of hold to a slower one, as the partition's
  does.

A trial of the new global-route stage on top-route-7's clock-tree database, in a scratch
folder, came first: with ``scan_en`` held the function's hold repair went from -111.7 to
-5.4 ps, the shift mode's from +0.1 to +10.1 ps with 5 buffers, and capture had no miss.

.. figure:: top-route-8.png

   Cell density of the final database (fill left out).

.. figure:: top-route-8-gds.png

   The GDS from M3 up, with partition-route-10's GDS merged in.

Stage figures
-------------

From the stage logs (``build/flow/sayama_rpe``), slow corner for setup, fast for hold:

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - notes
   * - clock tree
     - -72.4
     - -39.1
     - goal 811.9 ps (846.9 in top-route-7), every partition within 9.5 ps of its
       offset; 500 delay buffers in, 35 out
   * - global route, after repair
     - -78.7
     - +10.4
     - hold: 34 and 3 buffers with ``scan_en`` held, 6 on the shift constraints, none
       needed on capture's; the worst setup, ``ch5_rd_valid`` into partition 5, runs
       through a 106 ps hold cell (``hold10495``, slow corner) that the tree stage's
       repair put there under its 15 ps margin
   * - after detailed route and ECO (flow extraction)
     - -31.1
     - -37.3
     - detailed route 74 minutes beside other runs, 0 violations; ECO: 23 port-skew and 18
       slew swaps, a setup repair of 139 threshold swaps and 24 size-ups (the 18 resized
       cells left out, since a new footprint needs a reroute), and 109 hold swaps: 229
       cells swapped in all; TNS -261.5 ps

Per partition on the final extraction (worst setup over its input and output pins, slow
corner), against top-route-7: partition 4's inputs +7.5 ps (-26.2) and outputs +29.1
(+71.4); partition 5's +18.6 (-17.5) and +16.7 (+64.5); but partitions 1, 2 and 3,
clocked earlier against the goal, lost at their outputs instead of gaining: -25.0
(+1.6), -31.1 (+0.1) and -29.6 ps (-16.4), with their inputs at +67.7, +81.2 and +84.2
(+37.1, +48.2, +64.7). On the tree stage's placement estimate partition 2 stood 21.3 ps
before the goal (5.2 ps in top-route-7), yet on the final extraction its port paths
read as if it were about 30 ps later against the reference register
(``bist_clear_q$_SDFF_PN0__p6``, 734.2 ps at the slow corner as capture), so the offsets
set on the placement estimate do not carry to the routed clock arrival at the
reference register, which is picked afresh at each read of the constraints.

The worst hold stayed on the chain hop from ``bist_step_q[2]`` into
``u_job_queue.part_meta_base[165]/SI`` (-37.2 ps), whose path's cells had no slower
threshold left that raised its hold.

Sign-off (timing groups only)
-----------------------------

``signoff run signoff/sayama_rpe.toml --only slack,electrical,clocks -j 6`` on this
database with partition-route-10's views, into a folder of its own; the clocks group
had not ended at this landing, and no whole run was made.

- slack, 72 of 90 (top-route-7: 69): setup -35.0 ps at the slow corner at
  ``ch4_rd_data[159]`` into partition 4, 114 endpoints missing by 1.249 ns in all
  (top-route-7: -38.9 ps, 8 endpoints); output setup met (top-route-7: -3.8 ps), which
  the flow's final report, timing against another reference register, read at
  -31.1 ps; hold -37.2 ps at the fast corner on the chain hop from ``bist_step_q[2]``
  (7 endpoints), -21.1 ps at the slow corner from partition 5's ``bist_fail`` into
  ``part_fail_q[5]``, and -43.9 ps in shift and capture from ``hresetn`` into
  ``u_fabric_reset_sync.meta_q`` (top-route-7: -31.3, and -50.3 ps);
- electrical, 16 of 31: 6 pins over the slew limit at the slow corner, 378.9 ps at
  ``_27299_/B`` worst, and ``wire8934/A`` (the tck tree buffer) at 368.2 ps
  (top-route-7: 11 pins, 424.2 ps).

So the skew took partition 4's inputs from -26.2 to +7.5 ps on the flow's extraction,
but sign-off still misses setup at partition 4's inputs, now on more endpoints; the hold
swaps did not reach the chain hop, and the shift-mode reset path is not seen by the
global-route stage's repair (see the specification, Routing and final database).
