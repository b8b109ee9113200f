partition-trial-grt: tree and global-route changes judged at global route
=========================================================================

Trials of changes to the partition's clock-tree and global-route stages, each judged on
the timing after repair on global-route parasitics (``5_1_grt.log``), before any
detailed routing. They start from partition-route-5's placement, which the committed
scripts rebuild exactly: the rebuild of this pass gave the same tree (setup +45.41 ps,
hold +6.78 ps, port registers within 14.0 ps of 343.6 ps) and the same global route
(-76.64 and -47.42 ps before repair, -45.06 and +3.74 ps after it, 365 cells).

Results
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Before repair, setup / hold (ps)
     - After repair, setup / hold (ps)
     - Cells added
     - Utilization
   * - partition-route-5's scripts
     - -76.6 / -47.4
     - -45.1 / +3.7
     - 365
     - 58%
   * - A: all of B, a smaller ``scan_en`` tree at placement, and every port register
       balanced at the tree
     - -114.2 / -97.6
     - -180.7 / -42.4
     - 1,003
     - 58%
   * - A, with each SRAM fed one tree level higher
     - -194.4 / -95.9
     - -186.2 / +3.3
     - 934
     - 58%
   * - A, with each SRAM's buffer beside its feed's driver
     - -94.6 / -130.8
     - -340.7 / -41.0
     - 1,083
     - 58%
   * - B: no dummy loads at the tree, BUFx2 on input ports, electrical and hold
       repair again after the first hold repair
     - -146.7 / -34.5
     - -12.4 / +10.6
     - 236
     - 57%

B is the flow of partition-route-6.

Trial C: a smaller ``scan_en`` tree at global route
----------------------------------------------------

The placement's electrical repair builds ``scan_en``'s tree of BUFx16f cells (251
buffers of 79.0 um2 in partition-route-6), sized for a 1 GHz slew that ``scan_en``
never needs, since it switches only at the tester's 10 ns and every 1 GHz mode holds
it. Trial A changed the tree at placement, which moved the placement; trial C took the
tree's buffers down to BUFx4f at the start of the global-route stage instead, with the
stage's electrical repair left to size up any that then broke the slew limit, on the
flow of partition-route-7 (a 25% slew margin and a closing electrical repair). Against
that flow's own global route (setup +10.3 ps, hold +10.4 ps, 11,064 um2 of cells and
macros), trial C ended at setup +5.4 ps and hold +6.2 ps with 11,027 um2: 37 um2, or
0.19% of the core, where the 57% bound needs about 125 um2. The saving is too small for
the bound and costs 5 ps of setup, so the flow keeps the tree as placed.

Why A failed
------------

In A the worst paths ran from ``u_meta_cache.entry`` to the write data of
``u_meta_bank1``, an SRAM in the east column whose clock comes across the column of
destination SRAMs. On the global route that crossing put 321 ps of slew on the SRAM's
clock buffer and clocked the SRAM about 100 ps after the registers that write it, so
hold repair chained hold cells on the write data, and each chain drove the same long
wires::

   438.7 1014.6 ^ hold5346/Y (HB4xp67_ASAP7_75t_R)
   298.4 1313.0 v _44006_/Y (AOI21x1_ASAP7_75t_R)
   218.8 1531.8 v hold5347/Y (HB4xp67_ASAP7_75t_R)
   171.6 1422.5 ^ clkbuf_sram_6/Y (BUFx8_ASAP7_75t_L)      capture clock
                -186.2   slack (VIOLATED)

A session that moved the buffers beside their feeds and routed again found every SRAM
within 54 ps of slew and 331 to 340 ps of arrival, but the stage's own route then put
175.8 ps of wire delay between that buffer and the SRAM. The partition-route-5
placement with B avoids the crossing's worst case, and the SRAM clocking was left as it
was.

Trials that were dropped
------------------------

- Port registers balanced again on the global route, by moving clock pins up a stage:
  the rounds oscillated (93 moved up and 10 delayed, then 2 and 90, the furthest from
  55.4 to 63.2 ps), setup fell to -1,095 ps, and a second full global route after the
  legalization stopped on ``[ERROR EST-0104] inconsistent parasitics state``.
- Clock drivers of late port registers sized up on the global route: 41 resized, the
  furthest register from 119.2 to 111.6 ps, 293 still over 30 ps; estimating parasitics
  inside the incremental route stopped on EST-0104 again.
- Hold repair after routing by threshold swaps along each hold path, tried on the
  repaired global-route database with placement parasitics: 64 swaps took hold from
  -6.19 to -7.89 ps and the worst setup from +40.96 to -1,103.71 ps, so the ECO stage
  keeps setup swaps alone.

At the top, the port-register balance by moves oscillated in the same way on a trial
with every port register counted (furthest 81.0, 98.7, 125.7 and 218.5 ps over four
rounds); the top keeps the count of the partition-route-5 flow.
