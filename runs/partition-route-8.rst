partition-route-8: a repeater on scan_out[13] and port skew measured at each corner
===================================================================================

The frozen RTL at 8 threads, restarted at the global-route stage from partition-route-7's
clock-tree database (the placement and the tree are that run's), with two changes:

- an output whose lone buffer stands more than 120 um from its pin gets repeaters along
  an L from that buffer (``::grt_port_repeat_um``), which puts one BUFx4 halfway along
  ``scan_out[13]``'s 208 um; the next output runs 97 um and met its slew in
  partition-route-7;
- the repair after routing measures the port registers' clock arrival at each loaded
  corner, each against that corner's own mean, and takes a register as late or early by
  its worst offset over the corners (``flow/scripts/port_skew.tcl``).

Two earlier starts of this run were stopped. The first put repeaters on every output
more than 80 um from its buffer, 36 in all, 24 of them beside the west edge's
``job_done`` pins, and its global route ended at -14.8 ps of hold on the input ports
beside them. The second routed the clock nets that feed clock buffers at double width
and did not converge in detailed routing (``runs/partition-trial-grt.rst``, trial D).

.. figure:: partition-route-8.png

   Cell density of the final database (fill left out), with the ten SRAMs in green.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (flow, slow corner for setup, fast for hold)
   * - global route
     - 730 ports buffered, one repeater; setup -110.8 ps and hold -17.9 ps before
       repair, +1.1 ps and +7.8 ps after it (377 cells added, 11,058 um2, 58%)
   * - detailed route
     - 14,582, 2,780, 2,216, 44, 1, 1 and 0 violations after its seven passes (79 minutes
       beside the top's stages)
   * - repair after routing
     - setup -12.5 ps and hold +5.4 ps on the routed extraction; port registers (1,372
       on ``clk``) from +50.9 / -31.5 ps of their mean at the slow corner and +45.8 /
       -24.9 ps at the fast one to +22.4 / -38.6 ps and +36.0 / -27.3 ps, with 19 clock
       cells swapped in two rounds (the response branch's gate, buffers and leaves one
       threshold faster, one early leaf slower); then 17 setup swaps to +21.8 ps; 36
       cells in all, no cell added or moved
   * - final
     - setup +21.8 ps and hold +5.3 ps on the final extraction; 11,058 um2 of cells and
       macros, utilization 57.6% (own check), 15.5% SLVT cells

Result
------

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction)
     - partition-route-7
     - partition-route-8
   * - latest port register from the mean, SS / FF, before the ECO's swaps
     - +65.7 ps / not measured
     - +50.9 / +45.8 ps
   * - the same after the swaps
     - +34.6 / +48.0 ps (sign-off: 38.8 / 51.7 ps)
     - +22.4 / +36.0 ps
   * - earliest after the swaps, SS / FF
     - -28.9 / -26.5 ps
     - -38.6 / -27.3 ps
   * - setup after the swaps (SS), hold (FF)
     - +20.1 ps, +1.4 ps (sign-off: +22.7, +1.4 ps)
     - +21.8 ps, +5.3 ps
   * - repeaters on outputs
     - none
     - one, on ``scan_out[13]``

With each corner measured, the swaps took the whole response branch (its gate, both
mid-level buffers and fourteen leaves) to the next faster threshold, which the slow
corner's measure alone had left at +34.6 ps. At the slow corner the branch is now early
rather than late, and the earliest register there is one leaf of that branch
(``u_hit_port.ch_hit_rsp_data[104]``), which the second round slowed again. Sign-off
--------

One whole run, ``signoff run signoff/rpe_partition.toml -j6 --record``, beside the top's
detailed route and a CI dry run. Every group had reported after 41 minutes except the
planted faults, which were still running at this landing, so the verdict line and the
``--record`` rows are not in ``runs/signoff.csv``. Port skew is within 50 ps at every
corner, and the clocks group failed only on ``signoff/pending``'s row for it, which the
run found met ("nothing fails under the pending row rpe_partition:clocks: remove the
row"); the row is removed. Slack passed 90 of 90, and every other group passed except
electrical:

- slew over 320 ps at 21 pins at the slow corner (8 typical, 9 fast), worst 366.2 ps at
  ``_45322_/A2``, on a few long nets driven by hold cells (``hold4704/Y`` 361.7 ps,
  ``hold4408/Y`` 325.7 ps) and their loads, which met the global route's estimate with
  the 25% margin; ``scan_out[13]`` is off the list with its repeater.

partition-route-7 had one slew pin, so the same flow's hold repair left different long
nets this time; the misses are the kind that partition-route-6 had (30 pins), and the
ECO stage's threshold swaps do not touch slew.

Own checks on the final database (``make check-layout-partition check-scan-partition
CHECK_STAGE=6_final``): the scan check passes (16 chains of 324 flops, balance 0.00%,
a lockup latch at every tree change), and the layout check fails only utilization, at
57.6% against 54 +- 3%.

