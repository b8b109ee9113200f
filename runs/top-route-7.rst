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

The final stage, GDS and sign-off had not run at this landing. Open: the port paths'
derate pessimism on a latency of about 870 ps (every target is delayed to the latest
partition, about 830 um of channel from the clk port), and hold after routing.

No layout picture: the run had not reached its final stage at this landing.
