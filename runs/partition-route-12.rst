partition-route-12: the partition with ``bist_idle`` no longer waiting for hits
==============================================================================

``make final-partition abstract-partition`` at 8 threads from an empty build folder, on
the RTL in which ``rpe_job_ctrl`` reports ``bist_idle`` without the hit port's busy term
and the hit port has no ``busy`` output. The flow is partition-route-11's. Synthesis
started at 23:42, the views were written at 02:05; detailed routing took 87 minutes
(10 h 26 min of CPU, beside a CI dry run for part of it), against 37 minutes in
partition-route-11.

.. figure:: partition-route-12.png

   Cell density of the final database (fill left out), with the ten SRAMs in green
   (``build/flow/rpe_partition/6_final.png``; the GDS picture is
   ``partition-route-12-gds.png``).

Flow figures
------------

From the stage logs, slow corner for setup, fast for hold.

.. list-table::
   :header-rows: 1

   * - stage
     - partition-route-11
     - partition-route-12
   * - synthesis
     - 32,569 cells
     - 32,526 cells (9,854.4 um2)
   * - clock tree, placement estimate
     - setup +45.4 ps, hold +12.2 ps
     - setup +9.0 ps, hold +7.3 ps
   * - global route, before and after repair
     - -110.8/-17.9 ps, then +1.1/+7.8 ps
     - -162.8/-93.7 ps, then -49.7/-8.2 ps (1,163 cells added)
   * - detailed route, violations after each pass
     - 14,768, 2,768, 2,055, 34, 4, 4, 0
     - 15,238, 2,943, 2,528, 79, 3, 3, 0
   * - repair after routing
     - +20.1/+5.4 ps after 32 swaps
     - +20.2/-15.7 ps, 107 cells swapped (46 clock-cell swaps for port skew and 59 for setup among them)
   * - final (sign-off's order: extraction, then SDC)
     - 58% utilization
     - setup +6.14 ps, hold -17.96 ps, 11,182 um2, 58% utilization
   * - mean ``clk`` arrival at the 637 port registers (views)
     - 308.7, 238.4, 197.6 ps
     - 292.2, 220.5, 179.3 ps (slow, typical, fast)

The global-route stage's repair reached setup +5.4 ps, and its closing slew repair after
the incremental route (69 buffers on 39 nets for 38 slew misses) left -49.7 ps. The worst
path runs from ``job_size[1]`` through two ``HB4xp67`` hold cells (132.0 and 122.3 ps)
into ``u_job_ctrl.handed_off``:

.. code-block:: text

   300.0  665.6 v input external delay
    37.1  706.3 v port_buffer_684/Y (BUFx2_ASAP7_75t_R)
   132.0  838.3 v hold4057/Y (HB4xp67_ASAP7_75t_R)
   ...
   122.3 1028.9 v hold7068/Y (HB4xp67_ASAP7_75t_R)
          -49.7   slack (VIOLATED)

The repair after routing took setup from -51.8 ps to +20.2 ps with 59 threshold swaps
and hold from -0.7 ps to -20.7 ps with them; its hold swaps recovered 5 ps. What it left:

- hold -18.0 ps at the fast corner from ``ch_req_ready`` into
  ``u_fill_drain.page_read_sent`` (-13.9 ps into ``meta_write_sent``), whose clock comes
  through an 84.9 ps leaf buffer (``clkbuf_leaf_20_clk_regs``) 70.5 ps after the port
  budgets' reference register, with 74.5 ps of setup to spare;
- 29 load pins over the 320 ps slew limit at the slow corner (345.7 ps at ``_38156_/C``),
  all on one net of 89 loads driven by ``place3154`` (``BUFx10_ASAP7_75t_SL``, already
  of the fastest threshold);
- port registers at the fast corner from -19.8 to +58.4 ps of their mean after three
  rounds of clock swaps (138 late by over 35 ps), where sign-off bounds them to 50 ps.

Insertion after routing
-----------------------

The top's insertion stage (``flow/scripts/eco_insert.tcl``, now level-aware) was tried on
the swapped database. It found the same misses and, in its own session on the routed
extraction, reached setup +6.14 ps and hold +7.83 ps with four hold buffers and one
``BUFx6f_ASAP7_75t_SL`` repeater that takes 75 of the 89 loads of ``place3154``'s net.
The reroute of the nets it touched did not finish in either trial:

.. list-table::
   :header-rows: 1

   * - trial
     - cells
     - detailed route
   * - 1
     - 5 added, and the leaf driver ``clkbuf_4_2__f_clk_regs`` sized up twice for
       register clock pins at 54.9 and 55.6 ps (90% of the clock slew bound)
     - 182 and 132 violations after two passes, then stopped in the third:
       ``[ERROR DRT-1231] Pin u_prefix_sum.g_group\[2\].group_store\[64\]$_DFF_P_/D does
       not have access point``
   * - 2
     - 5 added, the partition's clock tree left alone
     - 172 and 132 violations, then the same DRT-1231 on the same pin
   
Each pass took about 14 minutes over the whole die. The first pass's violations were
mostly metal spacing on M1 (47) and M2 (79), which points at the new cells' placement
beside existing pins rather than at the rerouted wires; this was not traced further. The
partition's final stage therefore reads the swapped database (``5_eco.odb``) again, and
the insertion stage's rules for the partition stay in the flow as a target that the
final stage does not read.

Own checks
----------

- ``make check-scan-partition`` on the final database: every item passes, 16 chains of
  324 flops.
- ``scripts/gate_run.py scan --level rpe_partition`` (the partition's half of ``make
  scan-sim``) on ``6_final.v``: each of the 16 chains flushed end to end, SCAN SIM PASS.

Sign-off
--------

``make signoff-rpe_partition SIGNOFF_FLAGS='-j 6 --record'``, a whole run on the final
database (``5_eco.odb`` through the final stage). Every group passed except three:

.. code-block:: text

   FAIL  electrical   16 of 31 items passed
         fail slew/func/FF: 29 pins over; worst _38156_/C 0.3457 ns (at most 0.32)
   FAIL  slack        85 of 90 items passed
         fail hold/func/FF: -0.018865 ns (at least 0), ch_req_ready to u_fill_drain.page_read_sent$_SDFFE_PP0P_/D; 3 of 11523 endpoints miss
   FAIL  clocks       37 of 40 items passed
         fail port_skew/func/FF/clk: 0.054418 ns (at most 0.05), u_job_ctrl.meta_base[9]$_DFFE_PP_/CLK at 0.2354, mean 0.181; 83 of 1344 port registers over

.. list-table::
   :header-rows: 1

   * - item
     - partition-route-11
     - partition-route-12
   * - setup, slow corner
     - +5.58 ps at ``ch_wr_data[236]``
     - +5.0 ps at ``ch_wr_data[224]``
   * - hold, fast corner
     - +3.64 ps
     - -18.9 ps at ``u_fill_drain.page_read_sent``
   * - slew over 320 ps
     - none
     - 9, 17 and 29 pins at the slow, typical and fast corners
   * - port skew, fast corner
     - within 50 ps
     - 54.4 ps
   * - IR drop
     - 0.33%
     - 0.33%

DRC, LVS, equivalence, the bench on RTL (16 runs) and on the netlist (gatesim, 24
items), coverage, mutants, crossings, constrained (40 of 40) and sdc pass. The three
misses stand in ``signoff/pending``.

The faults group caught all 13 planted faults of the partition (1,165 s). The verdict
was **SIGNOFF FAIL** rpe_partition, 26 groups passed, slack, clocks and electrical
failed (``not applicable: frozen, antenna, rebuilt, levels, record``); the three rows in
``signoff/pending`` for them were written while the run was going. The run took 50
minutes beside the top's flow and two gate-level simulations, and its ``--record`` wrote
its 16 figures to ``runs/signoff.csv`` (setup 5.008 ps, hold -18.865 ps, 32,516
synthesized cells, 60,708 timed endpoints, 58.331 mW).
