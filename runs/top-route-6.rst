top-route-6: the top on the partition's final views, at three corners, with a denser M8 and M9 mesh
=====================================================================================================

The top from its floorplan at 8 threads, built on partition-route-7's final views (its
LEF, Liberty and mean port-register arrival, 310.1 ps at the slow corner), with these
changes to top-route-5's flow:

- the top's stages read the partition's final views rather than its clock-tree views,
  and repair at the slow, typical and fast corners;
- M8 and M9 straps in pairs 6.25 um apart (12.5 um before), and the bump map feeds each
  bump along the three M9 straps of its rail under a 20 um pad, 33 points a bump;
- the global-route stage aims its electrical repair 25% under the slew limit (10%
  before) and puts repeaters on any output whose lone buffer stands more than 80 um from
  its pin, as well as on the partition outputs wired to ports (54 repeaters, 24 before);
- the repair after routing measures the port registers' clock arrival at each corner.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (flow: slow corner for setup, fast for hold; three corners loaded)
   * - clock tree
     - trunk balanced with 78 delay buffers (the top's registers at 890.2 ps at the slow
       corner, partitions within 18 ps of them); ``clk``'s 40 port registers within
       34.4 ps of their mean; setup -49.1 ps and hold -42.0 ps on the placement estimate
   * - global route
     - 7,096 ports buffered, 54 repeaters; setup -134.6 ps and hold -267.0 ps before
       repair; the setup repair reached +5.7 ps, and the hold repair left 177 endpoints
       at up to -274.1 ps, all at SE pins from ``scan_en`` (RSZ-0064); after the stage's
       closing route, setup -168.9 ps (``u_job_queue.queue_count[7]`` to
       ``dispatch_job[0][95]``) and hold -126.7 ps (``job_size[5]`` into
       ``u_job_queue.skid_entry[0][5]``), 668 cells added
   * - detailed route
     - 7,829 violations after its first pass (ten passes allowed); running at this
       landing
   * - repair after routing and final
     - not reached at this landing

The hold miss after the global route is set by the capture clock. ``skid_entry[0][5]``
is clocked at 784.0 ps at the fast corner, 275 ps after the reference register of the
port's input delay (508.7 ps), and 196.1 ps of that is one stage: ``wire8978``, a
BUFx16f that the tree stage's clock-net repair put 128 um from ``clkbuf_6_46__f_clk``
at the far end of a leaf-level net, which the tree builder had drawn from (91.7, 407.6)
to (105.1, 535.8) um. The top's registers stand in strips across a large die, and the
builder's clusters leave such nets. The setup repair's +5.7 ps and the closing figure
of -168.9 ps differ by the stage's last incremental route and parasitic estimate.

Causes
------

Setup. top-route-5's flow, built on the partition's clock-tree views, ended its repair
after routing at +5.3 ps, and sign-off, which times the top with the partition's final
views, read -103.2 ps on the same database (``g_part[2]`` ``job_done_valid`` into
``u_job_queue.done_gen[18]``). The two views differ on that output by more than the
mean clock arrival (319.0 and 310.1 ps): the final view's clock-to-output arcs are
82 ps longer on one of the two transitions (477 against 559 ps at the first index of
the slow table), and it carries 16.7 fF of pin capacitance where the clock-tree view has
none.

IR drop. top-route-5's 3.31% on VDD and 3.47% on VSS against 0.883% in top-route-4 were
not caused by the south-edge repeaters. Sign-off now gives M8 and M9 M7's 0.401 ohm a
square ("as the layers below", since the kit has none), and the drop map of the run is
broad: at least 8 mV everywhere, 20 to 24 mV along the west edge and at the die's
south-west corner, which lie 25 to 45 um outside the bump array. A sign-off run of the
IR check alone on top-route-5's database, with each bump fed at eleven points along its
strap under a 20 um pad, read 2.40% and 2.86%. The remaining drop is spread over the
mesh, whose sheet resistance for each rail is 0.401 ohm a square times the pitch over
the width, so the pairs were brought from 12.5 to 6.25 um, the densest that the deck's
2 um maximum width and 1 um spacing allow.

Clock slew. The 309.2 ps at ``u_core_reset_sync.meta_q`` came from a clock net of
three sinks whose driver, ``clkbuf_5_1_0_clk`` at (185.8, 223.7) um, stood 170 um from
the synchronizer at (18.1, 173.2) um; the tree stage's own slew repair passed it on the
placement estimate. A first start of this run gave every register clock pin over 100 ps
of slew on the global-route parasitics a buffer beside it: it found this one pin
(293.0 ps), and the electrical repair after the edit stopped on ``[ERROR EST-0104]
inconsistent parasitics state``, both with the edit inside the stage's incremental route
and in an incremental route of its own followed by a new estimate. The edit is out of
the flow, and the pin is left as it was. A second start gave the clock nets that feed
clock buffers a double-width rule, which was stopped with the partition's trial
(``runs/partition-trial-grt.rst``, trial D).

Shift-mode hold from ``rst_n``. Sign-off's path into ``core_rst_n`` launches at the
reference register of ``rst_n``'s input delay (``u_job_queue.queue_job[0][58]``, clock at
506.8 ps at the fast corner) and captures at ``core_rst_n``, whose clock comes at
693.8 ps through a repair buffer and a leaf buffer on long wires at the west edge
(57.6 and 83.4 ps). The 187 ps between the two clocks, not the data path, sets the
-90.7 ps. A session that read ``shift.sdc`` after ``func.sdc`` on top-route-5's
global-route database found no path into ``core_rst_n``, since the func mode's
``set_false_path -hold -from rst_n`` stays in force, so the flow's hold repair cannot
reach this path by reading the test mode's constraints on top of func's. It is not
changed in this run.

Not yet run
-----------

The repair after routing, the final database, the GDS and any sign-off run of this top
had not been reached at this landing. Its IR drop on the 6.25 um grid therefore has no
sign-off figure yet: an IR-only run on the global-route database stopped at once,
because sign-off's extraction found no routed net there.
