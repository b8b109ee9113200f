partition-route-5: closure pass of the partition
================================================

The partition with the two changes after the freeze (the write buffer's registered
data select and the reset register at ``rst_n``) through every stage to GDS at 8
threads, with the flow changes of this pass: restitched chains and SRAM clock buffers
at the clock tree, a stage of its own for repair on global-route parasitics, the ECO
stage in the chain to the final database, macro gaps, the keep-out's halo and the
denser M5 straps. Sign-off's whole run is in the last section.

.. figure:: partition-route-5.png

   Cell density of the final database (fill left out), with the ten SRAMs in green and
   the blockages between stacked macros and round the keep-out in dark green.

.. figure:: partition-route-5-gds.png

   The GDS, M3 and up.

Synthesis and placement
-----------------------

Synthesis gave 32,579 cells (9,855.8 um2): the 64 kept select copies came in and
the write buffer's decode went out. After placement and repair with 50 ps of setup
margin and ideal clocks, setup WNS was +93.2 ps and the design area 10,568 um2 (55% of
the core).

Clock tree
----------

Trials on the frozen RTL's placement (same flow but the restitch order) led to this
stage. The hold census of partition-route-4's tree, read before any repair, found 500
scan inputs and 391 data inputs short of hold at the fast corner, and the SRAM inputs,
whose Liberty asks for 50 ps of hold, behind most of the rest: 5,016 hold buffers had
been inserted with the kit's hold cells barred.

.. list-table::
   :header-rows: 1

   * - Clock-tree stage
     - Leaf changes along the chains
     - Hold buffers
     - of them before SI
   * - partition-route-4
     - 2,975
     - 5,016
     - not counted
   * - trial: each chain regrouped by leaf
     - 1,009
     - 2,271
     - 684
   * - trial: chains cut afresh from leaf groups
     - 646
     - 2,054
     - 409
   * - partition-route-5
     - 656
     - 2,322 in the final database
     - not counted

In this run the chains came out at 324 flops each, every SRAM has a clock buffer of its
own fed from the net above its nearest leaf, no clock pin was over 70 ps of slew on
the placement estimate, and the 606 port registers came within 14.0 ps of their mean
arrival (343.6 ps) after one delay buffer. Setup after the tree was +45.4 ps and hold
+6.8 ps on the placement estimate, with ``scan_en`` held.

Global route and its repair
---------------------------

``grt.tcl`` buffered 731 ports, routed with no overflow (M3 at 53.2%), and repaired
on the global-route parasitics:

.. list-table::
   :header-rows: 1

   * -
     - setup WNS (ps)
     - hold WNS (ps)
     - utilization
   * - before repair
     - -76.6
     - -47.4
     -
   * - after repair (365 cells added)
     - -45.1
     - +3.7
     - 58.0%

The worst path left was ``u_fill_drain.head_slot`` to ``ch_wr_data[75]``, the read
select of the write buffer's two slots into the output budget; two endpoints were
under -15 ps, so detailed routing was started.

Detailed routing and ECO
------------------------

.. list-table::
   :header-rows: 1

   * - Router pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations after it
     - 15,168
     - 2,703
     - 2,361
     - 98
     - 2
     - 0

On the routed database's own extraction, setup was -41.2 ps (23 endpoints) and hold
-0.9 ps. The ECO stage's first form repaired it with 26 new cells and 56 resized ones
(176 nets touched), and then its detailed route took up every net's guide and stood at
750,096 violations after 30% of its first pass; it was stopped. The stage now repairs
setup by threshold swaps only, which keep every footprint and wire: 28 swaps took
setup to +7.3 ps. Applied through the global router's incremental mode, the swaps
dropped the wires of the 67 nets on those cells, which sign-off's LVS trace found as
opens; they are now applied in a session of their own, which checks that every net
keeps its wires. The final database has hold -0.9 ps at two endpoints (flow figures,
slow and fast corners).

Own checks on the final database: scan chains pass (16 chains of 324 flops, balance
0%, lockups and synchronizer order); the layout check passes 27 of 28 items and fails
utilization at 58.0% against 54 +- 3%.

Incidents
---------

- A make of the partition's clock-tree views rebuilt ``4_cts.odb`` twice while the
  partition routed, because an edit of ``cts.tcl`` for the top changed the
  partition's stamp; the second rebuild read a ``cts.tcl`` edited while it ran, stopped
  on a garbled line, and make deleted the file. The stage was rebuilt by make from
  the same inputs and gave the same figures (restitch, port registers, +45.41 ps and
  +6.78 ps); ``5_1_grt.odb`` and ``5_route.odb`` were then touched in that order so
  that make would not route again.
- A ``pkill`` meant for the partition's global-route stage also stopped the top's,
  which was run again from its clock-tree database.

Sign-off
--------

``signoff run signoff/rpe_partition.toml -j 5 --record`` on the final database, with
the twelve planted faults of the review table: SIGNOFF FAIL with 24 checks passed. The
two failures were pending rows of partition-route-4 that this layout no longer needs
(routing and IR, since removed); open are slack, clocks and electrical.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func, bist, tap
     - +7.3 / +145.0 / +212.9
     - +22.6 / +21.6 / -0.9
   * - shift, capture
     - +592.8 / +713.3 / +781.6
     - +22.6 / +21.6 / -0.9

.. list-table::
   :header-rows: 1

   * - Figure
     - partition-route-4
     - partition-route-5
   * - setup WNS, slow corner
     - -308.6 ps
     - +7.3 ps
   * - hold WNS, fast corner
     - -46.8 ps (546 endpoints)
     - -0.9 ps (1 endpoint)
   * - slew or capacitance misses
     - 1,316 pins
     - 38 slew, 3 capacitance (hold buffers)
   * - port skew, slow corner
     - 79.4 ps
     - 58.9 ps (78 of 1,344 registers)
   * - clock slew, typical corner
     - 137.9 ps
     - 28.8 ps
   * - router violations
     - 18
     - 0
   * - static drop
     - 0.666%
     - 0.327% (2.29 mV)
   * - utilization (own check)
     - 58.2%
     - 58.0%
   * - power, workload run
     - 58.7 mW
     - 58.8 mW

LVS trace, DRC (258 rules, no marker), equivalence, gate-level simulation, crossings,
bench, coverage (100% of lines, 99.7% of branches), mutants (29 of 30 and 19 of 20),
constrained, exceptions, the die-area goal (19,806 um2) and the twelve faults pass.

The hold miss is an SRAM write-data input, whose Liberty asks for 50 ps of hold. The
slew and capacitance misses are all on or next to hold buffers that the repairs put in
after their last electrical repair, so the repair stages need one more electrical
repair after hold. The port-skew miss comes from registers behind logic
(``u_hit_port.ch_hit_rsp_data``), which the tree stage's balance does not count: it
follows ports through buffers only, while sign-off counts 1,344 port registers.
