top-route-4: the top with hclk aligned to clk and buffered partition ports
==========================================================================

The top of the frozen RTL through every stage to GDS at 8 threads, on the clock-tree
views of partition-route-6 (``abstract_cts``, 319.0 ps of mean insertion at the port
registers, 316.8 ps in the final views), with this pass's flow: hclk's tree delayed at
its port to the mean arrival of clk's registers, partition outputs wired straight to a
port buffered beside the partition's pin and inputs wired to a partition buffered at
the port, ten router passes, and the top constraints with C1 and C2. It is timed at
sign-off with partition-route-6's final views and merged with its GDS.

.. figure:: top-route-4.png

   Cell density of the final database, with the eight partitions in green.

.. figure:: top-route-4-gds.png

   The GDS with the partitions merged, M3 and up.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (flow)
   * - floorplan and placement
     - 140 register copies and 147 gate copies on 140 partition nets; 8 chains of 476
       to 477 flops; setup +13.5 ps with ideal clocks
   * - clock tree
     - trunk balanced with 84 delay buffers, partitions -17.0 to +4.0 ps from the
       boundary registers (908.4 ps) on the placement estimate; hclk's registers from
       -752.2 to -14.7 ps of clk's mean with 29 buffers at the hclk port; setup -128.8
       ps and hold -30.3 ps
   * - global route
     - 7,133 ports buffered (441 in top-route-3, the rest wired to partition pins), 71
       tie cells; setup -168.1 ps and hold -241.1 ps before repair, -66.5 ps and -11.4
       ps after it (378 cells)
   * - detailed route
     - 7,636, 914, 528, 9 and 0 violations after its five passes
   * - repair after routing
     - setup -175.1 ps and hold -101.0 ps on the routed extraction; 118 threshold swaps
       (97 resizes left out) to -22.4 ps
   * - final
     - setup -49.2 ps, hold -101.0 ps (``ch5_req_ready`` into ``g_part[5].u_part``)

The worst setup path after the tree runs from ``job_valid`` into the job queue's skid
registers. Its input delay counts from a reference register at the mean arrival, 905.7
ps late-derated, while the capture register's clock is taken early-derated (823.3 ps),
with no common path to credit: the 5% derates on a 900 ps insertion cost the input and
output paths of the top about 90 ps. A delay of early port registers by their clock's
mean, tried in this run's tree stage, found none more than 25 ps early and was taken
out.

Sign-off
--------

``signoff run signoff/sayama_rpe.toml -j 8 --record`` on the final layout, with
partition-route-6's final views and GDS:

::

   SIGNOFF OPEN sayama_rpe (not signed off): 26 passed; open: slack, clocks, electrical, levels

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-3 (slack and electrical alone)
     - top-route-4
   * - setup, 1 GHz modes, slow corner
     - -57.4 ps; outputs -65.7 ps
     - -56.0 ps (``ch4_hit_req_page[6]`` into ``g_part[4]``, 31 endpoints); outputs
       -115.7 ps (``g_part[5]`` to ``ch5_wr_data[218]``, 974 of 4,730)
   * - hold, 1 GHz modes
     - -82.4 ps (slow), -94.8 ps (fast)
     - -63.1 ps (slow, ``ch5_hit_req_page[10]`` into ``g_part[5]``); -97.9 ps
       (typical) and -102.7 ps (fast) from ``tms`` into ``u_tap.state_q[8]``
   * - shift and capture
     - setup -688.1 ps from ``scan_in[7]``, clk and hclk asynchronous
     - setup +522.8 ps; hold -123.3 ps from ``rst_n`` into ``core_rst_n`` (498
       endpoints at the fast corner)
   * - slew over 320 ps, slow corner
     - 114 pins, 1.50 ns at ``scan_out[3]``
     - 95 pins, 1.688 ns at ``scan_out[3]``
   * - port skew, slow corner (limit 50 ps)
     - 68.7 ps (top-route-2)
     - 70.0 ps (63 of 138, ``u_job_queue.skid_entry[0][43]``)
   * - clock slew, typical corner (limit 60 ps)
     - 268.3 ps (top-route-2)
     - 304.4 ps at one pin (``u_core_reset_sync.meta_q``)

With clk and hclk timed as one synchronous pair in shift and capture (C1), setup is
met there, and every path in the hold report of shift at the fast corner starts at an
input port (``rst_n``, ``hresetn``, ``tms`` and the channel inputs of partition 5);
none is a hop or crossing between the two trees, which the hclk tree's delay aligns. The channel ports of partitions 4 to 7
carry the 1 GHz misses: partition 5's clock pin arrives 607.3 ps, and with the 803 ps
from its pin to ``ch_wr_data`` the output budget is lost. The ``scan_out`` buffers,
placed beside partition 7's chain ends, drive the whole way to the ports at the west
end of the south edge, and the stage's electrical repair left those wires alone, so
their slew grew from 1.50 to 1.69 ns.

Routing (no violation), DRC, the LVS trace, equivalence, gate-level simulation,
crossings, bench, coverage, mutants, the ten planted faults, constrained, exceptions,
the IR drop (0.883%) and the die-area goals pass.

Own checks on the final database (``make check-layout-top check-scan-top
check-clocks-top``, ``make scan-sim xsim bist-netlist``): the layout check passes 23 of
23 items, the scan check passes (8 channels of 5,660 to 5,661 flops, balance 0.02%),
the scan flush, the four-state reset run and BIST on the netlists of both levels pass,
and the clock arrival between the levels fails for partitions 6 (+66.6 ps) and 7
(+67.5 ps) of -48.7 to +67.5 ps (limit 60 ps).

Flat timing (``make flat-timing``, sign-off's parasitics of both levels): setup -152.3
ps (746 endpoints) and hold -86.4 ps at the fast corner (504 endpoints) in func, bist
and tap, worst on boundary paths. The four sessions of shift and capture stopped on
eight constraint warnings::

   Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin
   u_tap.test_mode$_DFFE_NN0P__10737/H.

The global-route stage's tie repair named new tie cells after the test-mode register,
and the pattern ``u_tap.test_mode*`` that holds TESTCTL's output in shift takes them
too. Sign-off's own sessions read the same constraints and passed its sdc check.
