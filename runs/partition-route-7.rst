partition-route-7: the partition with port-skew swaps and a closing electrical repair
=====================================================================================

The frozen RTL through every stage to GDS at 8 threads, from an empty ``build/``, on
the flow of partition-route-6 with two changes:

- the global-route stage's electrical repairs aim 25% under the slew limit (10% before),
  and a third electrical repair closes the stage after the last hold repair, since that
  repair had left HB4xp67 cells on 85 um wires (366 ps of slew at ``hold4958/Y`` in
  partition-route-6);
- the repair after routing first measures the port registers' clock arrival on the
  routed extraction, and gives the clock cells of registers more than 35 ps late, from
  the leaf up to their clock gate, their next faster threshold, and the leaf and its
  parent of registers more than 35 ps early their next slower one
  (``flow/scripts/port_skew.tcl``), before its setup swaps. A threshold twin keeps the
  footprint and pins, so every wire stands.

The placement, the tree and the global route before repair are partition-route-6's,
figure for figure, and a second run of the global-route stage in this pass (after a
change to the top's part of ``grt.tcl``) gave the same figures again.

.. figure:: partition-route-7.png

   Cell density of the final database (fill left out), with the ten SRAMs in green.

.. figure:: partition-route-7-gds.png

   The GDS, M3 and up.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (flow, slow corner for setup, fast for hold)
   * - clock tree
     - setup +45.4 ps, hold +12.2 ps on the placement estimate; 606 port registers
       within 13.4 ps of their mean (341.8 ps) after one delay buffer
   * - global route
     - 730 ports buffered, no overflow; setup -146.7 ps and hold -34.5 ps before
       repair, +10.3 ps and +10.4 ps after it (425 cells added, 11,064 um2, 58%)
   * - detailed route
     - 14,203, 2,728, 2,091, 79, 14, 10, 10 and 0 violations after its eight passes
   * - repair after routing
     - setup -22.1 ps and hold +1.4 ps on the routed extraction; port registers
       (1,372 on ``clk``) from +65.7 / -35.2 ps of their mean to +34.6 / -28.9 ps
       with 17 clock cells swapped in two rounds (faster: the hit port's response
       clock gate and 13 buffers of its branch; slower: two buffers of the capture
       branch and the clock buffer of a chain-end lockup latch); then 49 setup swaps
       to +20.1 ps; 66 cells in all, no cell added or moved
   * - final
     - 11,064 um2 of cells and macros, of them 2,093 HB4xp67 and 98 BUFx2 hold cells
       (220.7 um2) and 779 clock buffers (146.3 um2); utilization 57.6% (own check)

Sign-off
--------

One whole run, ``signoff run signoff/rpe_partition.toml -j5 --record`` (46 minutes,
beside the top's abstracts and own checks), recorded in ``runs/signoff.csv``::

   SIGNOFF OPEN rpe_partition (not signed off): 27 passed; open: clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - partition-route-6 (ECO margin 20 ps)
     - partition-route-7
   * - setup, func, bist and tap, SS / TT / FF
     - +8.1 / +128.9 / +196.6 ps
     - +22.7 / +181.8 / +262.2 ps (``u_src_bank1.bist_owns_q`` to
       ``u_src_bank2.u_macro/addr_in[0]``); outputs +30.7 ps at SS
   * - hold, every mode, SS / TT / FF
     - +27.0 / +17.5 / +2.1 ps
     - +24.9 / +15.5 / +1.4 ps (FF: ``u_meta_bank0.bist_ce_q`` to
       ``u_meta_bank1.u_macro/ce_in``)
   * - setup, shift and capture, SS
     - +606.3 ps
     - +610.3 ps
   * - slew over 320 ps, SS / TT / FF pins
     - 30 / 1 / 21 (worst 367.1 ps at ``_45230_/A2``)
     - 1 / 1 / 1, all at ``scan_out[13]`` (338.0 / 328.8 / 324.0 ps)
   * - port skew on ``clk``, func, SS / TT / FF (limit 50 ps)
     - 68.3 ps at SS
     - 38.8 / 46.3 / 51.7 ps (FF: 36 of 1,344 over,
       ``u_hit_port.ch_hit_rsp_data[114]`` first)
   * - static IR drop (share 0.5%)
     - 0.327%
     - 0.327% on VDD and VSS (2.29 mV)
   * - power, workload run
     - 58.2 mW
     - 58.3 mW
   * - utilization (own check)
     - 57.5%
     - 57.6%

The port-skew swaps brought the slow corner within the limit (65.7 ps in the flow's
own measure before them, 38.8 ps at sign-off), but the ECO stage measured the arrival
only at the slow corner, where a threshold step gains most. At the fast corner the hit
port's response branch is still 51.7 ps after the mean, its lateness there being mostly
leaf wire, which a threshold step barely changes. The next step is to measure each
corner's mean and take the worst offset of a register over the corners.

Of the 30 slew misses of partition-route-6, the 25% margin and the closing electrical
repair leave one, at the port ``scan_out[13]``. Its only driver is a BUFx16f that the
electrical repair placed on the wire at (115.9, 103.4) um, about 200 um of Manhattan
distance from the pin at (0, 11.5) on the west edge, since chain 13 ends in the east
half and the stage's port buffering gives a buffer beside the pin only to ports whose
net reaches logic or a latch. The port's last wire is left unrepeated. The top's
repeaters along an L from a port's driver to its pin (``::grt_port_repeat_um``) are the
remedy at hand; at this level they were not switched on.

Every other check passes: lock, design, bench, coverage, mutants, gate-level
simulation, size, equivalence, RTL, structure, crossings, placement, macros, grid,
routing, power, IR drop, DRC, the LVS trace, corners, parasitics, slack (90 of 90),
sdc, constrained, exceptions, the thirteen planted faults and the die-area goal.

Own checks on the final database (``make check-targets``): the scan check passes (16
chains of 324 flops, balance 0.00%, a lockup at every tree change), and the layout
check fails only utilization at 57.6% against 54 +- 3% (15.5% SLVT cells).
