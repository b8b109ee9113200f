top-route-7: the top on a two-tier clock tree, on partition-route-9's final views
================================================================================

``make final-top`` at 8 threads from the floorplan, on partition-route-9's final views at
three corners, with the top's clock tree in two tiers (``flow/scripts/clock_trunk.tcl``):
the top's clk registers are grouped by the free cell of the floorplan that holds them
(28 taps), the tree builder builds only under the taps and for hclk and tck, and a trunk
of SLVT BUFx12 repeaters runs from the clk port along the channels' centre lines to the
taps and the eight partition clk pins, balanced by delay buffers at the targets.

Why: in top-route-6 the builder's H-tree over the whole die ran leaf wires around the
partitions. On its global-route parasitics the top's registers spread over 357 ps at
the fast corner (562.4 to 919.4 ps), while the placement estimate, which draws wires
straight over the partitions, showed 62 ps; its final extraction read -91.8 ps of setup
at ``ch6_wr_data`` and -87.3 ps of hold from ``job_size[5]``.

Two trials of the tree stage on top-route-6's placement came first, in scratch folders.
The first measured each target against the latest one, and each delay buffer's
overshoot made a new latest (the goal climbed 5 ps a round for 28 rounds); its SDC,
read before the trunk was built, put the ``scan_in`` ports' early arrival about 400 ps
early and read a hold miss of 357.0 ps there. The balance now aims at the latest target
without a delay buffer and may take a buffer out, and the SDC is read again after it.
The second trial, with SLVT repeaters (goal 865.6 ps from 957.4 ps), closed the stage at
-44.5/-20.9 ps against top-route-6's -49.1/-42.0 ps.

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
     - -52.2
     - -17.9
     - 40 trunk repeaters to 36 targets, 546 delay buffers in and 29 out; hclk delayed
       by 28 buffers at its port
   * - global route, after repair
     - -47.8
     - -4.9
     - 277 cells added; no slew miss after the incremental route (top-route-6: -168.9
       and -126.7)
   * - after detailed route and ECO (flow extraction)
     - -24.9
     - -36.8
     - detailed route 54 minutes; ECO: 84 threshold swaps

On the global-route stage's parasitics (``5_1_grt.odb``, probe script reading each clk
register's arrival) the top's 3,444 clk registers spread over 70.8 ps at the fast corner
(516.5 to 587.3 ps, mean 555.4) and 52.0 ps at the slow (859.4 to 911.4 ps), against
top-route-6's 357.0 and 433.4 ps on the same kind of estimate.

The final stage closed at -26.2 ps of setup and -37.1 ps of hold on its own extraction
(TNS -152.7 ps), 162,850 um2 of cells with the partitions, and wrote the GDS with the
eight partitions merged in.

.. figure:: top-route-7.png

   Cell density of the final database (fill left out); the partitions are the eight
   blocks.

.. figure:: top-route-7-gds.png

   The GDS from M3 up, with partition-route-9's GDS merged in.

Sign-off
--------

``signoff run signoff/sayama_rpe.toml -j 6``, whole run, on this database with
partition-route-9's final views (not recorded into ``runs/signoff.csv``). Every group
passed but electrical, slack, clocks, levels and IR:

- slack, 69 of 90: setup -38.9 ps at the slow corner at ``ch4_rd_valid`` into partition
  4 (8 endpoints, -199.6 ps in all) and -3.8 ps at outputs (partition 3 to
  ``ch3_wr_data[236]``); hold -31.3 ps at the fast corner (-20.4 typical, -1.4 slow) from
  ``tms`` into ``u_tap.state_q[8]``, a tck path whose capture leaf comes 104 ps after
  the input delay's reference register, and -25.4 ps on chain hops between top
  registers (``bist_step_q[2]`` into ``u_job_queue.part_meta_base[165]/SI``); in shift and
  capture -50.3 ps at the slow corner from ``hresetn`` into
  ``u_fabric_reset_sync.meta_q`` and -10.0 ps from ``rst_n`` into
  ``u_core_reset_sync.meta_q``;
- electrical, 16 of 31: slew over 320 ps at 11 pins at the slow corner, 424.2 ps at
  ``_27157_/B`` worst, and at the typical and fast corners at three pins, among them
  ``wire8934/A`` (348.3 ps), a tck tree buffer;
- clocks, 50 of 55: port skew met at every corner; clock slew 72.1 ps at the typical
  corner at ``u_tap.u_done_sync.meta_q`` (limit 60 ps);
- IR: 1.38% on VDD and 1.41% on VSS, within the top's 1.9% share, the first sign-off read
  of the M8 and M9 pairs 6.25 um apart; the group failed only on the pending row for the
  drop, which is now removed;
- levels: the partition's run it read (partition-route-9) was FAIL;
- record: the run was made without ``--record``, and its figures lie beyond 2% of
  top-route-4's recorded ones (setup -38.9 against -115.7 ps, hold -50.3 against
  -123.3 ps, power 477.4 against 11.9 mW, since the power group now counts each
  partition with its own run's 58.24 mW).

Verdict: ``SIGNOFF FAIL sayama_rpe (not signed off): 25 passed; failed: ir, record; open:
slack, clocks, electrical, levels``.

DRC, LVS, routing, gatesim, rtl, equiv, mutants, faults, coverage, crossings,
constrained, sdc, exceptions and power passed.

Causes, from the reports
------------------------

- The channel inputs' budget counts from the reference register at the mean arrival,
  clocked at 806.2 ps at the slow corner through ``clkbuf_tap_1`` and 15 delay buffers,
  while partition 4's pin is reached at 382.1 ps through another lane of the trunk; the
  two share only ``clkbuf_trunk_root``, so the 5% derate on both sides costs about
  60 ps. Per partition on the flow's final extraction, inputs and outputs lean
  opposite ways: partition 4 -26.2 ps at inputs and +71.4 at outputs, partition 5
  -17.5 and +64.5, partition 3 +64.7 and -16.4, partition 2 +48.2 and +0.1.
- The global-route stage's hold repair added no buffer (``5_1_grt.log``: 86 endpoints,
  41 cells resized, WNS -111.7 to -62.9 ps): with ``scan_en`` free its worst endpoints
  were scan enables, whose 1 GHz setup budget refuses a buffer; and nothing repaired
  hold on the shift and capture constraints.

These set top-route-8: each partition's clock offset from the trunk's goal moved by
about half of the difference between its inputs' and outputs' setup, hold repaired with
``scan_en`` held and then on the test modes' constraints, and hold and slew swaps
after routing.
