partition-route-4: the frozen RTL to GDS
========================================

The partition of the frozen RTL (the drain's two-slot write buffer) through every
stage to GDS at 8 threads, on a machine whose build folder started empty. The final
database is made from the routed one: the ECO stage was started and stopped (see
below), so this pass has no repair after routing. Sign-off's whole run is in the last
section.

.. figure:: partition-route-4.png

   Cell density of the final database (fill left out), with the ten SRAMs in green.

.. figure:: partition-route-4-gds.png

   The GDS, M3 and up.

Synthesis and placement
-----------------------

Synthesis gave 32,646 cells (9,886.5 um2), 868 more than the RTL before the write
buffer. 5,134 flops became scan flops (374.3 um2), and the stitcher made 16 chains of
320 to 321 flops with 16 lockup latches; the 13 flops on ``tck`` stay off the chains.
After placement and repair, with ideal clocks, setup WNS was +72.1 ps and the design
area 10,584 um2 (55% of the core).

The make that ran the placement was stopped by mistake after the stage had written
``3_place.odb``, and make deleted the file. The stage's second half (repair, legal
placement, reports) was run again by hand from ``3_1_global.odb``, which the same
session had written after global placement and scan stitching, with the committed
``place.tcl`` from the line after that write. It gave +72.13 ps and 10,584 um2, the
same figures as the stopped session's own report. A rebuild by make runs the whole
stage in one session.

Clock tree
----------

The tree took 11 delay buffers; the SRAMs were joined to register leaves 2.6 to
14.6 um away. Setup repair ran with ``scan_en`` free, as the partition has no
clock-tree settings file, and spent itself on the 1 GHz budget of ``scan_en`` at the
scan enables (-218.0 ps at ``u_meta_cache.u_entry_gate.u_icg/SE``, 1,216 endpoints
left); no sign-off mode times those paths, because each holds ``scan_en`` by case
analysis. Hold repair inserted 5,016 buffers (3.4% of the area) and ended at +0.019
ps. The partition's mean clock arrival at its flops was 366.5 ps at the slow corner.

Routing
-------

Global routing had no overflow (564 mm, M3 at 53.9%). Its parasitics show the write
buffer's data path, not the drain's control, as the worst: ``write_phase`` through a
two-level AND tree, two placement buffers and an ``OA211x2`` whose 431 ps drives the
``slot0_data``/``slot1_data`` pair of one bit (-344.3 ps at ``slot1_data[140]``).
Detailed routing, bounded at six passes:

.. list-table::
   :header-rows: 1

   * - Router pass
     - Violations after it
   * - first
     - 14,392
   * - 1
     - 2,401
   * - 2
     - 2,078
   * - 3
     - 18
   * - 4
     - 18
   * - 5
     - 18

485 mm of wire and 468,857 vias. The 18 markers are metal spacing at the known
places: 7 on M4 where a macro's ``rdata[0]`` meets the macro stacked against it, and
11 on M2 at the keep-out's west edge (x = 68.03 um).

ECO stage, stopped
------------------

The new ECO stage (``flow/scripts/eco.tcl``) ran on the routed database. On its own
extraction it started from setup -308.6 ps and hold -46.8 ps; it buffered 352 ports,
repaired 359 slew and 4 capacitance violations, brought setup to +10.7 ps (margin
10 ps) and hold to +15.0 ps with 4,708 hold buffers, and found nothing left in the
shift constraints. Its reroute then started from 24,994 violations, because the stage
had called ``optimize_mirroring`` after legalization: it turned 5,436 routed cells,
whose wires stayed on the old pin positions. The run was stopped, the mirroring taken
out, and the final database made from ``5_route.odb``, so that the pass reached
sign-off in the session. The stage is now run apart (``make eco-partition``).

Final database
--------------

The final stage's own timing, with the flow's extraction read back at each corner:
setup -308.6 ps, hold -46.8 ps, design area 11,165 um2 (58%).

Sign-off
--------

The whole run (``signoff run signoff/rpe_partition.toml -j 4 --record``, 51 minutes
beside the top's run) ended::

    SIGNOFF FAIL rpe_partition (not signed off): 20 passed; failed: gatesim, structure;
    open: routing, ir, slack, clocks, electrical

Structure and gatesim failed only because their pending rows had nothing left to
cover: the lockups are listed, each ``scan_out`` has one driver, and ``bist_break``
passes on both netlists now that the SRAM models accept the ``u_`` that sign-off's
netlist puts in front of each instance. DRC (45 of 221 windows), the LVS trace,
equivalence, rtl, crossings, mutants, coverage and power passed. Against
partition-route-3:

.. list-table::
   :header-rows: 1

   * - Figure
     - partition-route-3
     - partition-route-4
   * - setup, slow corner
     - -160.4 ps
     - -308.6 ps (373 endpoints, write buffer data select)
   * - hold, fast corner
     - -94.0 ps
     - -46.8 ps (546 endpoints)
   * - slew misses, slow corner
     - 1,254
     - 1,316
   * - port skew
     - 82.6 ps
     - 79.4 ps
   * - IR drop, VDD
     - 0.627%
     - 0.666%
   * - routing markers
     - 20
     - 18
   * - power, workload run
     - 58.5 mW
     - 58.7 mW
   * - checks passed
     - 12
     - 20

Own checks on the final database: scan chains and bench figures pass; the layout check
fails on utilization (58.2% against 54 +- 3%), with SLVT at 15.6%.

After the run, ``make eco-partition FLOW_THREADS=4`` was started for a trial of the
repaired ECO stage. The thread count is part of every stage's stamp, so make began the
partition again from its floorplan; it was stopped in placement, but the build folder
lost ``3_place.odb`` and holds a floorplan and global placement of that 4-thread run.
The clock-tree, routed and final databases and the views of this record are those of
the 8-thread run. The ECO trial then ran by hand on a copy of ``5_route.odb`` at 8 threads. It
repeated the repair of the first attempt (352 port buffers, 4,708 hold buffers,
10,349 nets touched, 5,172 wires removed) and then did not leave its incremental global
route in over an hour, beside the top's sign-off run; it was stopped with no result.
