top-route-2: the frozen RTL to GDS, on the partition's clock-tree views
======================================================================

The top of the frozen RTL (the registered completion grant) through every stage to GDS
at 8 threads, beside partition-route-4. Every stage reads the partition's views written
from its clock-tree database (``make abstract-cts``); the GDS takes the partition's
final GDS. The partition's LEF now blocks the whole die on each occupied layer, so the
clock-tree LEF and the final LEF are the same. As in the partition, the final database
is made from the routed one.

.. figure:: top-route-2.png

   Cell density of the final database (fill left out), with the eight partitions in
   green.

.. figure:: top-route-2-gds.png

   The GDS, M3 to M9 with the partitions' layouts.

Floorplan and placement
-----------------------

``clone_broadcast.tcl`` gave each partition its own copy of the broadcast registers
(133 copies), and 3,856 flops became scan flops. The stitcher made 8 chains of 476 to
477 flops with 10 lockup latches. After placement and repair, with ideal clocks,
setup WNS was +10.2 ps and the design area 161,810 um2 (80% of the core, partitions
included). The congestion estimate after placement overflowed on 1,519 GCells.

Clock tree
----------

The builder put 14 delay buffers ahead of the register tree and 5 on ``tck``. The top's
flops are clocked about 1,040 ps after the edge at the slow corner; the partitions' clock
pins about 555 ps after it, so with the partition's own 366.5 ps their flops run about
120 ps ahead of the top's (estimated parasitics, partition 6). A trial that took the
partitions off the clock net for the build and hung each on a tree net chosen by
arrival did not converge in the session: the long wires that ``repair_clock_nets`` then
buffered moved every arrival by 100 to 250 ps. The builder also ignores the views'
``min_clock_tree_path`` and ``max_clock_tree_path``: a copy with both set to 366.5 ps
gave the same tree.

Setup repair, with ``scan_en`` held at 0, left 18 of 136 endpoints, worst -146.0 ps at
``g_part[6].u_part/ch_rd_valid``. Hold repair left -79.3 ps at scan enables, because
the 1 GHz setup budget of ``scan_en`` blocks hold buffers there.

The database showed the reset synchronizers 194.6 ps over their 1,000 ps bound: with
``-reference_pin``, OpenSTA adds the reference register's clock arrival (1,039 ps) to
the port's arrival although the bound has ``-ignore_clock_latency``. ``rst_n`` and
``hresetn`` now take their zero input delay at the clock's edge, which gives +844.4 ps
and +1,921.5 ps on the same database.

Routing
-------

Global routing had no overflow (702 mm). Detailed routing ended clean:

.. list-table::
   :header-rows: 1

   * - Router pass
     - Violations after it
   * - first
     - 8,840
   * - 1
     - 1,306
   * - 2
     - 433
   * - 3
     - 2
   * - 4
     - 0

644 mm of wire and 282,373 vias.

ECO stage, stopped
------------------

The ECO stage started from setup -82.9 ps and hold -127.0 ps on its own extraction. It
inserted 64 tie cells beside the partitions' ``part_id`` pins, buffered 20 ports,
repaired 145 slew violations, and put 1,061 hold buffers in the functional constraints
and 174 in the shift constraints. It was stopped for the same reason as the partition's
(``optimize_mirroring`` turned 8,237 routed cells), and the final database is made from
``5_route.odb``.

Final database
--------------

The final stage's own timing with the flow's extraction: setup -82.9 ps, hold
-127.0 ps, design area 162,368 um2 (80%).

Incidents
---------

The top's constraints changed while its routing ran (the reset bound above). The stage
stamps that hold the constraints were rewritten by hand and the databases after them
touched in order, because the change does not reach placement, the tree or routing.
One stamp was missed: the floorplan's and placement's also hold the constraints, so the
next make built the floorplan again and started the placement, which was stopped. The
floorplan database was then that rebuild of the same inputs, and the later databases
were touched after it. The placement log of this run is therefore the stopped one; the
figures above come from the first placement's output.

Flat timing
-----------

``make flat-timing FLAT_SOURCE=flow`` read both final netlists, with the partition's
netlist and SPEF for each of the eight instances and each level's own extraction, in
all five modes at both corners (10 sessions, every endpoint constrained):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS, slow
     - Hold WNS, fast
     - Worst functional boundary path, slow
   * - func, bist, tap
     - -765.0 ps
     - -115.8 ps
     - -102.0 ps, ``ch6_rd_valid`` into partition 6
   * - shift, capture
     - -650.5 ps
     - -128.5 ps
     - (10 ns clock)

The worst setup paths in the 1 GHz modes are chain hops from a lockup latch into a
flop's SI pin inside a partition (``scan_lockup_7_end`` to
``g_part[3].u_part/u_hit_port.size[3][0]/SI``). The levels' constraints drop those
setup checks at the partitions' ``scan_in`` pins, which no longer exist in the flat
netlist. Across the boundary the functional paths read -102.0 ps (port to partition),
-77.6 ps (partition to top, ``job_done_valid`` to ``part_done_ready``) and -62.3 ps
(partition to port), and the worst boundary hold -60.4 ps at the slow corner.

Sign-off
--------

The whole run (``signoff run signoff/sayama_rpe.toml -j 8 --record``, with the
partition's final views and GDS, beside the partition's run) ended::

    SIGNOFF FAIL sayama_rpe (not signed off): 11 passed; failed: gatesim, equiv, rtl,
    structure, crossings, macros, routing, power, ir, drc, lvs, corners, parasitics,
    constrained, record; open: slack, clocks, electrical, levels

It took 118 minutes, most of it in the DRC deck on 418 of the die's 2,090 windows.

Against what top-route-1's unfinished run had reported:

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-1
     - top-route-2
   * - lvs
     - 7 shorts (the top routed in the strip that the clock-tree LEF left open)
     - trace clean
   * - gatesim
     - ``bist_break`` fails on both netlists
     - 12 of 12 runs on both netlists
   * - rtl
     - 533 registers differ
     - pass, with ``scan_en`` and the partitions' ``scan_in`` held at 0
   * - power, ir
     - the activity bench did not build
     - IR 0.96% on VDD and 1.02% on VSS against 1.9%
   * - macros
     - final LEF differs from the clock-tree LEF
     - pass
   * - crossings
     - a lockup latch into a partition's ``scan_in`` without an entry
     - pass
   * - setup, slow corner
     - not reached
     - -184.8 ps (210 endpoints, copy registers into the partitions' ``rst_n``)
   * - hold, fast corner
     - not reached
     - -110.5 ps (1,340 endpoints, scan paths)
   * - constrained
     - not reached
     - two scan hops between clk and hclk with no bound in func, bist and tap

Those that failed only on their old pending rows were lvs, ir, equiv, rtl, crossings,
gatesim, macros, power, parasitics, corners, structure, routing, drc and record; the
rows are removed. In shift and capture the run also reads setup -722.1 ps from
``scan_in[7]`` into ``u_ahb_regs.hrdata[18]/SI`` and hold -182.5 ps from ``rst_n`` into
its synchronizer. ``levels`` stays open until the partition's own run says PASS. The open items are rows of ``signoff/pending`` with their figures.
