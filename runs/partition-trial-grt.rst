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

Trial D: clock nets at double width from the global route
---------------------------------------------------------

In partition-route-7 the hit port's response branch, behind its clock gate, was 34.6 ps
after the port registers' mean clock arrival at the slow corner and 48.0 ps at the fast
one on the flow's extraction (51.7 ps at sign-off, limit 50 ps). Traced pin by pin at
both corners, the branch carries 69 ps on one wire at both corners, from
``clkbuf_2_2__f_u_hit_port.response_clk`` to its ten leaf buffers at the west edge
(3.9 kohm and 34 fF in the SPEF). Wire delay does not follow the corner while the cells
do, so the branch that the ECO's swaps had balanced at the slow corner came late at the
fast one. All its cells but the clock gate were SLVT already, and the ECO's new
per-corner measure on that database swapped the gate alone (+48.0 to +46.5 ps at FF).

The trial gave the 137 clock nets that feed clock buffers or gates a rule of twice the
width and spacing on M4 to M7 before the stage's first global route. On the clock-tree
database, each measured by ``port_skew.tcl`` at both corners:

.. list-table::
   :header-rows: 1

   * - Case
     - latest port register from the mean, SS / FF
   * - placement estimate
     - +26.2 / +27.6 ps
   * - placement estimate, 32 clock buffers moved to their sinks' centroid
     - +51.4 / +32.2 ps
   * - global route, no rule (before repair)
     - +65.4 / +60.3 ps
   * - global route, the rule (before repair)
     - +40.0 / +36.9 ps

With the rule the stage ended at -33.0 ps of setup (into ``ch_hit_rsp_data[159]``,
whose branch the rule brought forward) and +10.2 ps of hold. The detailed route did not
converge: 22,919, 4,786, 4,357, 1,018 and 672 violations after its first five passes
(23 to 37 minutes each), most of them RECTONLY on M4 and M5 (551 and 231 after the
fourth pass, 422 and 190 after the fifth), where the wide wires meet pins and vias of
the plain width. They fell by about a fifth a pass, so the twelve passes allowed would
have left some, and the run was stopped. Every routing layer from M2 to M7 is RECTONLY in
the kit's LEF. A first version of the trial gave ``create_ndr`` its widths in a form it
does not read (``M4:0.048``), and the stage's log check stopped it.

The rule is out of the flow. The lateness is the routed resistance of a few mid-level
clock nets, which the tree's placement estimate does not see; a wider rule on M6 and M7
alone, with those nets kept on M6 and above, was not tried.
