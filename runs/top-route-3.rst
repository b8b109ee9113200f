top-route-3: the top with the partitions' own clock trunk
=========================================================

The top of the frozen RTL through every stage to GDS at 8 threads, on the clock-tree
views of partition-route-5 (``abstract_cts``), with this pass's flow: a test-mode
register copy for each partition, the partitions' clk pins on a trunk of their own
balanced against the top's boundary registers, tie cells beside their loads, repair on
global-route parasitics and the ECO stage's threshold swaps. The top's constraints are
those of top-route-2. No whole sign-off run was made of this layout.

.. figure:: top-route-3.png

   Cell density of the final database, with the eight partitions in green.

.. figure:: top-route-3-gds.png

   The GDS with the partitions merged, M3 and up.

Trial of the trunk
------------------

A trial on partition-route-5's first clock-tree views, on a placement without the
test-mode copies, built the trunk with a second run of the tree builder on the
partitions' pins alone; that run stopped on its buffer characterization (CTS-0065).
The trunk is therefore built by script: a root buffer at the clk port and, for each
partition, a chain of BUFx12 repeaters every 80 um along an L to its clk pin. Its
balance then measures, on the placement estimate at the slow corner, each partition's
pin arrival plus the mean arrival that the partition's view stage writes
(``rpe_partition_slow.clock``, 320.9 ps over 637 port registers) against the mean of the
top registers that drive or take a partition pin, delays the top's tree at its root
while a partition is late, and adds buffers at the pin of each early one. With a
tolerance of 12 ps the loop oscillated on the 25 ps step of a buffer; at 20 ps it
settles.

The trial's global route showed the top's tree, not the trunk, at fault for its worst
paths: the builder left 22 clock wires over 151 um to clock-net repair, one of whose
buffers took 233 ps and put a capture register 150 ps behind its launch register;
hold repair then put 880 ps of hold cells on that path (-235.4 ps of setup after the
repair, from -117.6 before). The top's tree now has the builder place buffers every
60 um (``-distance_between_buffers``).

Run
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (flow)
   * - floorplan
     - 140 register copies and 147 gate copies on 140 partition nets (133 in
       top-route-2; the test-mode register and its two gates now have a copy per
       partition)
   * - clock tree
     - top registers at 603.4 ps before the trunk's balance and 909.2 ps after it, with
       84 delay buffers; partitions -15.9 to +5.0 ps from the boundary registers on the
       placement estimate; 62 far clock sinks buffered and 3 leaves sized up; 40 clk
       port registers within 33.8 ps of their mean
   * - global route
     - 441 ports buffered, 71 tie cells beside their loads; setup -156.1 ps and hold
       -76.5 ps before repair, -149.9 ps and -66.7 ps after it (299 cells)
   * - detailed route (4 passes)
     - 8,737, 1,256, 345 and 19 violations, 4 left (M2 end-of-line spacing at 359.0,
       395.5 um)
   * - ECO
     - 23 threshold swaps (one resize left out): setup -194.9 to -52.2 ps on the routed
       extraction
   * - final
     - setup -52.2 ps (``g_part[5].u_part`` to ``ch5_wr_data[125]``), hold -128.5 ps
       (``ch5_req_ready`` into ``g_part[5].u_part``, 20 paths in the report)

The worst setup before repair at global route was the job stream's input
(``job_valid`` into ``u_job_queue.skid_entry``, -149.9 ps after repair), where hold
repair had put a 146 ps hold cell on a path whose input delay counts from
``u_bist_seq.u_start_sync.meta_q``; the worst paths of the final database are the
channel ports of partitions 4 and 5.

Own checks on the final database (``make check-clocks-partition check-clocks-top
check-layout-top check-scan-top``, with the partition's final views):

.. list-table::
   :header-rows: 1

   * - Partition
     - top-route-2
     - top-route-3
   * - 0 to 7, clock arrival against the top's launch registers (limit 60 ps)
     - -129.2 to +20.7 ps, 5 of 8 over
     - -37.9 to +63.2 ps, 2 of 8 over (6 at +63.2, 7 at +61.2)

The check adds the mean of all partition registers (365.1 ps) to each clk pin, while
the trunk aimed at the mean of the port registers (320.9 ps on the clock-tree views),
which explains most of the late side. The top's ``tck`` registers spread over 698 ps.
The layout check passes all 23 items and the scan check passes (8 channels of 476 to
477 flops at the top, balance 0.21%).

Sign-off of slack and electrical
--------------------------------

``signoff run signoff/sayama_rpe.toml --only slack,clocks,electrical,constrained -j 4``
on the final layout, with the partition's final views; slack and electrical had ended
when this record was written, clocks and constrained had not.

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-2 (whole run)
     - top-route-3
   * - setup, 1 GHz modes, slow corner
     - -184.8 ps (into the partitions' ``rst_n``)
     - -57.4 ps (``g_part[2].u_part/job_done_valid``, 12 endpoints); outputs -65.7 ps
   * - hold, 1 GHz modes
     - -110.5 ps (fast)
     - -82.4 ps (slow), -94.8 ps (fast), channel inputs of partitions 4 and 5 and the
       job inputs
   * - setup, shift and capture
     - -722.1 ps (``scan_in[7]``)
     - -688.1 ps (``scan_in[7]``), the constraints unchanged
   * - slew over 320 ps, slow corner
     - 407 pins, up to 4.17 ns at tie and test-mode pins
     - 114 pins, up to 1.50 ns at the ``scan_out`` ports
