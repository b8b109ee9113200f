top-route-5: the top with port repeaters, freed test-mode copies and grouped clock slew buffers
================================================================================================

The top through every stage to GDS at 8 threads, from an empty ``build/``, built on
partition-route-7's clock-tree views and timed at sign-off with its final views. The
flow changes since top-route-4:

- the clock tree stage's slew repair gives sinks within 40 um of each other one buffer
  at their centre (BUFx8 for more than two sinks) in place of one BUFx4 per sink;
- the global-route stage places repeaters every 80 um along an L from a partition
  output's port buffer to its port, put on VDD and VSS and then held, for the
  ``scan_out`` wires that ran 355 um from partition 7 to the south edge;
- its electrical repairs lift the case analysis on TESTCTL's copies, whose wires to the
  partitions' ``test_mode`` pins had been left unbuffered, and a third electrical repair
  closes the stage after the last hold repair, as at the partition;
- the constraints' pattern for TESTCTL's output leaves out the tie cells that the tie
  repair names after that register;
- the ECO stage applies the partition's port-skew swaps to the top's port registers
  (35 ps target) before its setup swaps.

A second balance of the partitions' clock trunk on global-route parasitics
(``trunk_rebalance`` in ``flow/scripts/clock_trunk.tcl``) was written for this run and
is switched off: it reached its tolerance in three rounds, each an incremental route,
but the electrical repair after it stopped on::

   [ERROR EST-0104] inconsistent parasitics state
   Error: grt.tcl, 222 EST-0104

and stopped the same way in a session that left out the freed test-mode copies, while a
session without the rebalance passed that step. The first run of the stage also showed
that ``global_connect`` skips held cells (``[WARNING ODB-0383] port_repeater_scan_out_1_1
is marked do not touch and will be skipped in global connections``, 24 times), which
the stage's supply check would have stopped on; the repeaters are now put on the
supplies before they are held.

.. figure:: top-route-5.png

   Cell density of the final database (fill left out), with the eight partitions.

.. figure:: top-route-5-gds.png

   The GDS with the partitions merged, M3 and up.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (flow, slow corner for setup, fast for hold)
   * - clock tree
     - trunk balanced with 84 delay buffers in ten rounds, partitions -17.0 to +4.0 ps
       from the top's 776 launch registers (908.4 ps) on the placement estimate; hclk
       delayed by 29 buffers at its port to -14.7 ps of clk's mean; clock slew over 70
       ps on 11 and then 3 nets, repaired by 3 drivers sized up and 12 sinks buffered in
       groups;
       setup -128.8 ps and hold -30.3 ps after repair; the hold repair stopped at
       -178.2 ps on ``u_job_queue.done_page[91]/SE``, with 1,145 HB4xp67 hold cells in
       the database (the tool's line reads "Inserted 2 hold buffers")
   * - global route
     - 7,133 ports buffered, 24 repeaters on the eight ``scan_out`` wires, 71 tie
       cells; setup -257.0 ps and hold -243.2 ps before repair, -65.4 ps and -12.8 ps
       after it (362 cells added); hold repair again stopped at -186.0 ps on
       ``done_page[91]/SE``
   * - detailed route
     - 7,973, 841, 475, 12 and 0 violations after its five passes
   * - repair after routing
     - setup -155.0 ps and hold -65.8 ps on the routed extraction; port registers
       (145 on ``clk``) from +37.7 / -66.2 ps of their mean to +22.4 / -49.4 ps with
       28 clock cells swapped in one round; then 74 setup swaps (2 resizes left out) to
       +5.3 ps; hold -62.8 ps; 96 cells in all, no cell added or moved
   * - final
     - setup -62.0 ps and hold -82.4 ps on the final extraction with the clock-tree
       views (``ch5_req_ready`` into ``g_part[5].u_part``)

Sign-off
--------

``signoff run signoff/sayama_rpe.toml -j8 --record`` on the final layout with
partition-route-7's final views and GDS, started as the partition's run ended. At
landing it was still in its DRC check (about 210 of 418 windows after 52 minutes), so
there is no verdict yet and no row in ``runs/signoff.csv`` for it; the figures below
are the lines it had printed by then.

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-4
     - top-route-5 (checks finished at landing)
   * - setup, func, bist and tap, slow corner
     - -56.0 ps; outputs -115.7 ps
     - -103.2 ps (``g_part[2].u_part/job_done_valid`` to ``u_job_queue.done_gen[18]``,
       22 of 10,844 endpoints); outputs -49.0 ps (``g_part[6]`` to
       ``ch6_wr_data[208]``, 256 of 4,730)
   * - hold, func, bist and tap
     - -63.1 ps (slow), -102.7 ps (fast, ``tms``)
     - -29.5 ps (typical, ``tms`` into ``u_tap.state_q[14]``), -41.1 ps (fast,
       ``ch5_rd_data[166]`` into ``g_part[5]``, 146 endpoints); met at the slow corner
   * - hold, shift and capture
     - -123.3 ps from ``rst_n``
     - -90.7 ps from ``rst_n`` into ``core_rst_n`` (fast, 178 endpoints)
   * - slew over 320 ps
     - 95 pins at the slow corner, 1.688 ns at ``scan_out[3]``
     - 52 / 27 / 25 pins at the slow / typical / fast corner, worst 468.1 ps at
       ``_21252_/C``; none at the ``scan_out`` ports
   * - port skew on ``clk`` (limit 50 ps)
     - 70.0 ps (slow)
     - 53.7 ps at the slow corner (31 of 138, ``u_job_queue.skid_entry[0][35]``),
       51.0 ps at the typical
   * - clock slew (limit 60 ps)
     - 304.4 ps (typical, ``u_core_reset_sync.meta_q``)
     - 309.2 ps, the same pin
   * - static IR drop (share 1.9%)
     - 0.883%
     - FAIL: 3.31% on VDD (at ``g_part[0].u_part``) and 3.47% on VSS (at
       ``clkbuf_partition1_0``, the die's south-west corner)

Passed by landing: lock, design, size, structure, equivalence, bench, coverage,
gate-level simulation, RTL, mutants, grid, crossings, macros, placement, the LVS trace,
power, parasitics, corners, exceptions, constrained, sdc and routing.

The repeaters took the ``scan_out`` ports off the slew list. The remaining slew misses
are gates in the west strip whose inputs come from small placement buffers up to 220 um
away (``place6536``, a BUFx3 at (253.5, 270.0) um, drives ``_21252_/C`` at (30.5,
272.4) um): wire-dominated nets that met the global route's estimate with the top's
10% margin, as the partition's did before its margin went to 25%. The top's hold
misses in the 1 GHz modes are at input ports into partitions 4 to 7 and at ``tms``;
the tree and global-route stages' hold repair stopped at -178.2 and -186.0 ps on
``scan_en`` paths into SE pins, which the 1 GHz setup of those paths, timed with
``scan_en`` free, keeps from being delayed. The shift and capture miss from ``rst_n``
is seen by no stage of the flow, which repairs hold in func alone, where ``rst_n``
has no hold check and the synchronizer's bypass is held off; a session with a second
mode (``read_sdc -mode`` and ``define_scene``) was tried on a small netlist and either
crashed in ``setLayerRC`` (a scene defined after the layer resistances) or lost the
first mode's paths, so it was not used. The IR drop rose from 0.883% to 3.3% with
no change to the grid, the bump map or the partitions' power (58.3 mW); its cause was
not traced, and the one supply change of this run is the 24 repeaters at the south
edge, which this run connects to VDD and VSS.

Own checks on the final database: the layout check passes, the scan check passes (8
channels of 476 to 477 top flops, balance 0.21%), and the clock arrival between the
levels fails for partitions 6 (+67.7 ps) and 7 (+68.1 ps) of -54.8 to +68.1 ps (limit
60 ps). The scan flush (8 channels of 5,660 to 5,661 flops with 16 partition hops
each), the four-state reset run (``job_ready`` 167 cycles after the reset) and BIST on
the netlists of both levels (1,520 core cycles) pass (``make scan-sim xsim
bist-netlist``).

Flat timing (``make flat-timing``, sign-off's parasitics of both levels) now runs in
every mode, since the TESTCTL pattern leaves the tie cells out: setup -156.0 ps (631
endpoints) and hold -43.1 ps at the fast corner (189 endpoints) in func, bist and tap,
both on boundary paths; in shift and capture setup is met (+554.9 ps) and hold misses
by 80.0 ps at the fast corner (223 endpoints).
