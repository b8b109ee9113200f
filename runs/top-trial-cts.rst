top-trial-cts: the top on the partition's clock-tree views, to routing
======================================================================

A trial of the top's stages after the floorplan, on views of the partition written
from its clock-tree database (``4_cts.odb``, with the tree's latency and placement
parasitics), at 4 threads in a scratch folder. The placed views of partition-place-5
had served the top until now, but their clock pin carries the unbuffered clock net:

::

   timing_type : max_clock_tree_path;   values("2278.95337");   # placed view
   timing_type : max_clock_tree_path;   values("332.47379");    # clock-tree view

With the placed view the top's tree builder had inserted 490 delay buffers to match
2.3 ns of partition insertion delay. The runs that follow use clock-tree or final
views only.

.. figure:: top-trial-cts.png

   Cell density after placement: the top's logic sits in the middle column channel
   and in the row channels between the upper three partition rows, little of it in the
   23 um strips at the west and east edges.

Findings and the fixes that followed
------------------------------------

The broadcast register copies (``clone_broadcast.tcl``) gave 133 flops, 19 nets times
seven partitions: ``part_rst_n`` and 18 BIST broadcast bits.

After placement the worst setup paths were the partitions' ``scan_out`` pins to the
top's ``scan_out`` ports in func mode, -1,027.9 ps::

   0.0  500.0   clock clk (fall edge)
   538.7 1038.7 ^ g_part[7].u_part/scan_out[11] (rpe_partition)     slew 1149.1
   459.2 1497.9 ^ scan_out[5] (out)                                  slew 1745.9
                -1027.9   slack (VIOLATED)

Two causes: the lockup latch at a partition's chain end launches on the falling edge,
and the net to the port was not buffered because the partition's view gives its
outputs no slew limit. The top's constraints now drop the setup checks of the scan
ports in func, bist and tap (proved by ``check_scan.py`` item ``scan/isolated``), and
set the kit's 320 ps slew limit on every net.

In the clock-tree stage, setup repair worked on ``scan_en`` (-2,323.1 ps at the scan
enables, 3,840 endpoints) and hold repair then stopped::

   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'bist_step_q\[5\]$_SDFF_PN0__p2/QN'.

That flop is both a broadcast copy, whose partition pin needs hold buffers, and the
last flop of top chain 0, whose lockup latch was held against changes. With the top's
``cts_settings.tcl`` (``scan_en`` held at 0 during setup repair, lockups free during
hold repair) the stage ran through: 109 setup endpoints before repair, -738.0 ps left
at a ``scan_in`` to ``SI`` path that the new constraints drop, and hold at -145.1 ps
at scan enables (TNS -70,752 to -17,147 ps).

The tree itself: the top's registers reached about 1,019 ps at the slow corner and
the partitions' clock pins 449 ps, so with the view's 332 ps inside, the partitions'
registers run about 240 ps ahead of the top's. The builder balanced against the
views' insertion delay with 19 delay buffers; the imbalance is left for the next pass.

Global routing with 30 rounds against congestion ended with no overflow (M3 at 16.5%,
716 mm of wire); after placement, with 10 rounds, 2,356 GCells had overflowed, most on
M3 over the partitions, where the layer has no tracks. Setup at global route was
-306.0 ps and hold -127.6 ps (a channel input to a partition pin), before the new
constraints.

Detailed routing on four threads stood at 4,314 violations at 80% of its first pass
after 52 minutes, and was stopped there. The top's routing stage now ends after four
passes (``flow/sayama_rpe/route_settings.tcl``).
