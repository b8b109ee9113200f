partition-place-1: first placement of rpe_partition
===================================================

The first synthesis of the full partition (``MOVER_BYTES`` = 32) was taken through
the floorplan and the placement stage with the func constraints at the slow corner
(SS, 0.63 V, 100 C), ideal clocks and placement parasitics. Run
partition-place-2 repeated it with the fixes below.

Synthesis gave 33,638 cells, 10 of them macros, against the planned 24,000. Of
these, 4,875 are flops, all mapped to DFFHQNx1 and swapped for SDFHx1 in the
floorplan (355 um2 more). The mover width is not the cause. The same RTL with
``MOVER_BYTES`` = 16 gave 31,536 cells and with 24 gave 30,805 (synthesis only, on a
copy in the build folder). Most flops are in the mover (1,177), the prefix sum
(1,030), the hit port (933), fill and drain (651) and the metadata cache (588).
With the planned outline of 154 x 119 um the utilization is 58.4 to 58.9%, against
the specification's 54%.

.. figure:: partition-place-1.png

   Cell density of partition-place-2, which replaced this run's database: source
   buffer A at the west, the mover region with the keep-out, repacked buffer B, and the
   metadata macros at the east edge. Every port is on the west edge.

Findings
--------

The only setup miss was ``tap_tdo``. The segment's bypass from ``tap_tdi`` to
``tap_tdo`` is combinational, and the first constraints gave each port half the
tck period, which leaves nothing for the bypass::

       0* | ... | -147.495 |   -16551.9 |     -147.5 |      1 | tap_tdo
    final | ... | -101.120 |   -16480.7 |     -101.1 |      1 | tap_tdo
    [WARNING RSZ-0062] Unable to repair all setup violations.

The tap port budgets are now 9 ns each way, which leaves 2 ns of the 20 ns period
for the bypass inside each partition.

``scan_en`` reached 4,891 pins without a buffer::

    [WARNING GRT-0281] Net scan_en has a large fanout of 4891 terminals.

Case analysis holds ``scan_en`` in every mode, and repair takes a held net as a
constant. The placement stage now frees it for ``repair_design`` and holds it again
for timing repair.

The layout picture stopped the run after the reports were written
(``GUI-0077``, no Qt platform), so the stages now run with the offscreen platform.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - partition-place-1
     - partition-place-2
   * - setup WNS (ps)
     - -100.6 (``tap_tdo``)
     - +92.5
   * - setup TNS (ps)
     - -100.6
     - 0
   * - hold WNS before the clock tree (ps)
     - -7.3
     - -7.4
   * - global-route overflow (GCells)
     - 0 after 30 extra iterations
     - 16 after 10
   * - cells (without taps and macros)
     - 32,045
     - 32,336
   * - utilization (%)
     - 58.4
     - 58.9
   * - SLVT share of cells (%)
     - 17.9
     - 17.7

In partition-place-2 the worst paths of ``clk`` start at channel inputs. The
input ``ch_wr_ready`` selects all 256 bits of the drain's ``ch_wr_data`` register
through two buffer levels (fanout 37 and 51), and ``ch_rd_valid`` passes ten gates
to ``u_fill_drain.expect_page``::

    450.0  450.0 v input external delay
     31.1  481.1 v ch_wr_ready (in)
     76.8  558.0 v _33918_/Y (OA21x2_ASAP7_75t_R)
     54.6  612.6 v place2126/Y (BUFx3_ASAP7_75t_L)
     88.5  701.2 v place2124/Y (BUFx2_ASAP7_75t_L)
     97.5  798.6 v _34382_/Y (OA211x2_ASAP7_75t_R)
     53.6  852.2 v _34383_/Y (AO21x1_ASAP7_75t_R)
      1.3  853.5 v u_fill_drain.ch_wr_data[138]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                  92.5   slack (MET)

Both meet the 450 ps budget with 92 ps to spare, but neither input is registered
before its logic, although the interface says every input is.

Not checked
-----------

Clocks are ideal, so hold, clock skew and the port budgets' reference to the
mean clock arrival are not judged here. The scan chains are not stitched: each
scan flop's SI takes its own QN. No shift or capture mode was timed in the flow.
