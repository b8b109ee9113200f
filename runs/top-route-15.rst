top-route-15: the top's insertion stage again, with a buffer at partition 4's clock pin
========================================================================================

top-route-14's swapped routed database (``5_eco.odb``, with its clock tree, global and
detailed routing and the swaps after routing, on partition-route-13's views and the
repaired RTL) taken through the top's stages after it again, at 8 threads: the insertion
stage (``flow/scripts/eco_insert.tcl``), the swaps again (``flow/scripts/eco.tcl`` with
``flow/sayama_rpe/eco_settings.tcl``), the new late stage (``flow/scripts/eco_late.tcl``),
the final stage, GDS and views. The earlier stages were kept with ``make -o``, so a
rebuild from an empty folder, which places the top on partition-route-13's views, need
not repeat this run exactly. Scripts at commit 0082533.

.. figure:: top-route-15.png

   Cell density of the final database (``6_final.odb``), with the eight partitions in
   green (``flow/scripts/picture.py``).

.. figure:: top-route-15-gds.png

   The final GDS with the partition's merged (``flow/scripts/gds_picture.py``).

Why this run
------------

top-route-14's sign-off missed setup by 4.69 ps at partition 4's ``ch_req_ready`` and flat
timing missed setup by 51.9 ps and hold by 11.7 ps. Read on its final database, one
corner at a time, with sign-off's extraction (a diagnosis session, not kept):

- Partition 4's ``clk`` pin at (355, 468) um was driven by the trunk's ``clkbuf_trunk_21``
  at (367, 441) um over about 40 um of wire: 17 to 18 ps of wire delay at every corner
  and a slew of 61.9 ps (slow) and 56.4 ps (fast) at the pin, where the other seven
  partitions' pins sit 3 um from a delay buffer of their own (24.6 to 29.0 ps at the fast
  corner). Partition 4's pin came at 518.5 ps (slow) and 369.3 ps (fast), partition 0's at
  517.3 and 330.1 ps: alike at the slow corner, 39 ps later at the fast. Wire delay does
  not scale with the corner as a cell's does, and the top's launch registers are clocked
  through chains of ``BUFx4_ASAP7_75t_L``. Partition 4's channel inputs therefore kept 6
  to 17 ps between setup at the slow corner and hold at the fast (partitions 0 to 3: 58
  to 85 ps), and the insertion stage's hold cells there cost the setup.
- Flat timing's hold miss at ``ch4_hit_req_valid`` (-11.7 ps) against sign-off's +8.36
  ps: the partition alone, timed at the fast corner with its derates, needs 108.6 ps of
  hold at that pin against its clock pin; its view says 96.2 ps, the same constraint
  without the 5% derates (``write_timing_model`` leaves them out). The slew at the pin
  took 9 ps more in flat timing (the partition's first clock buffer, 26.8 ps at 56 ps of
  slew against 17.9 ps at the view's ideal slew).
- Flat timing's setup miss at partition 7's ``cfg_meta_base[9]`` (-51.9 ps) against
  sign-off's +25.95 ps: the input comes from ``u_job_queue.part_meta_base[219]`` through
  an ``INVx3_ASAP7_75t_R`` and two ``BUFx3_ASAP7_75t_L`` on long wires with 74 ps of
  slew at the pin, into three ``HB4xp67_ASAP7_75t_R`` hold cells inside the partition
  (508 ps there). Timed alone, the partition reads that input 25.8 ps worse at 80 ps of
  input slew than at the view's ideal one; the rest is the derates.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - insertion, first start
     - stopped here 3 minutes in: its slew repeater for ``wire8272/A`` (325.6 ps at
       top-route-14's sign-off, a 188 um wire across partition 6) came out of the new
       second rule of the repeater's place at (282.3, 137.0) um, 30 um from the driver,
       where a ``BUFx6f_ASAP7_75t_SL`` would drive the other 158 um; a repeater that
       drives more than 120 um is now a ``BUFx16f_ASAP7_75t_SL``
   * - insertion, second start (19:30)
     - repeaters on 8 nets from 315.0 to 350.3 ps, ``wire8272/A`` among them (the
       ``BUFx16f_ASAP7_75t_SL`` ``insert_slew_7``); two clock drivers sized up; five
       ``tck`` pins of the partitions given a buffer of their own; partition 4's ``clk``
       pin, 38.9 um from its driver, tried with twelve buffers beside it (the partition's
       least boundary slack -4.92 ps without, -1.92 to -18.43 ps with them) and given a
       ``BUFx6f_ASAP7_75t_SL``; hold at partition 4's inputs, with 1.5 to 2.3 ps of wire
       delay added back to each trial: ``ch_hit_req_valid`` port buffer
       ``BUFx4_ASAP7_75t_SL`` and a ``BUFx2_ASAP7_75t_SL`` (hold +1.35 to +8.26 ps, setup
       15.66 to 9.42 ps), ``ch_rd_valid`` a ``BUFx2_ASAP7_75t_SL`` (-1.92 to +8.24 ps,
       setup 33.36 to 14.11 ps), ``ch_req_ready`` port buffer ``BUFx4_ASAP7_75t_SL`` and a
       ``BUFx2_ASAP7_75t_SL`` (+1.92 to +7.71 ps, setup 18.72 to 13.20 ps); in shift and
       capture one ``HB4xp67_ASAP7_75t_R`` before ``u_core_reset_sync.meta_q`` (-55.77 to
       +22.91 ps, its 13.2 fF wire's delay added back) and one before
       ``u_cdc_handshake.u_loaded_sync.meta_q`` (-3.53 to +50.86 ps); 21 cells added, 4
       resized, 49 nets touched; detailed routing at 815, 205, 171 and 0 violations after
       four passes, 41.0 minutes
   * - swaps again (``5_eco2.odb``)
     - on the new extraction setup +1.22 ps and hold +3.99 ps; the boundary swaps took
       1,055 data cells one threshold faster on 1,250 paths of top registers into or out of
       the partitions under 60 ps of setup (partition 7's ``cfg_meta_base[9]`` +25.95 to
       +60.74 ps with ``_19362_``, ``place6994`` and ``place6993``); hold swaps 7 cells;
       1,063 cells swapped in all, every wire kept; setup +2.61 ps, hold +5.23 ps
   * - one-corner read of that database (diagnosis, not kept)
     - setup -0.21 ps at the slow corner at partition 7's ``ch_req_ready``: the flow's
       three-corner session names ``u_job_queue.bus_job[1][158]`` (822.2 ps at the slow
       corner) as the port budgets' reference register, a session of the slow corner alone
       a register 2.8 ps later; slew 601.6 ps at ``wire8272/A``, whose repeater net the
       reroute had laid on M2 (146 um) and M3 (129 um) around partition 6, where the wire
       it replaced ran on M6 (147 um) and M7 (127 um); flat timing of that database (func,
       ``FLAT_SOURCE=flow``) setup -22.9 ps (148 endpoints), hold -4.8 ps (3 endpoints)
   * - late stage, first start
     - stopped before its reroute: it left ``wire8272/A``, whose wire's middle (227.8,
       140.6) um lay within its 2 um margin of partition 6; a point within the margin now
       moves out to its edge
   * - late stage (``5_eco3.odb``)
     - partitions 6 and 7's clock drivers (``clkbuf_trunk_delay_66`` and ``_74``)
       ``BUFx4_ASAP7_75t_L`` to ``BUFx4_ASAP7_75t_R``: inputs' setup 4.28 to 15.68 ps and
       2.61 to 14.07 ps, hold 42.07 to 38.12 ps and 40.85 to 36.86 ps; a
       ``BUFx16f_ASAP7_75t_SL`` (``late_slew_1``) at (227.8, 138.0) um; detailed routing at
       202, 112, 112, 2 and 0 violations after five passes, 49.7 minutes
   * - final
     - setup +4.59 ps, hold +5.45 ps, 162,874 um2 (partitions included), 80% utilization;
       GDS with the partition's merged, views of the top
   * - one-corner read of the final database (diagnosis, not kept)
     - func setup +3.04 ps (partition 4's ``ch_req_ready``), hold +7.64 ps (partition 4's
       ``ch_hit_req_valid``); slew 455.3 ps at ``wire8272/A``: the late stage took the
       wire's middle from its stored segments, which do not run in order from the driver,
       so the repeater stands 55 um along the route and the 219 um after it is on M2 and M3

Sign-off
--------

A whole ``signoff`` run on the final database (``make signoff-sayama_rpe
SIGNOFF_FLAGS='-j 10 --record'``), started at 22:24 with the rows
``sayama_rpe:electrical`` (written before the run from the one-corner read above),
``utilization`` and ``flat_timing`` in ``signoff/pending``, and the row
``sayama_rpe:slack:setup/*/SS`` taken out. Excerpt of its output:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1292 s
   PASS  parasitics   3 of 3 items passed, 2116 s
   OPEN  electrical   16 of 31 items passed, 2118 s
           fail slew/func/SS: 1 pins over; worst wire8272/A 0.4553 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst wire8272/A 0.4529 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst wire8272/A 0.4539 ns (at most 0.32)
           (the same pin in bist, shift, capture and tap)
   PASS  corners      20 of 20 items passed, 2118 s
   PASS  slack        90 of 90 items passed, 2118 s
   PASS  power        5 of 5 items passed, 2233 s
   PASS  drc          3 of 3 items passed, 4181 s
   PASS  routing      6 of 6 items passed, 4642 s
   PASS  ir           2 of 2 items passed, 4977 s
   PASS  exceptions   3 of 3 items passed, 5416 s
   PASS  clocks       55 of 55 items passed, 5417 s
   PASS  constrained  40 of 40 items passed, 5421 s
   PASS  sdc          49 of 49 items passed, 5446 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s

Every group before it passed (lock, design, size, structure, bench, coverage, equiv,
placement, gatesim, grid, crossings, macros, rtl, mutants). Worst slack by mode and
corner, from the run's timing sessions (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func, bist, tap
     - +3.04 (``ch4_req_ready`` into partition 4)
     - +116.42
     - +169.66
     - +15.19
     - +18.82
     - +7.64 (``ch4_hit_req_valid`` into partition 4)
   * - shift, capture
     - +599.69
     - +693.28
     - +751.60
     - +15.19
     - +18.82
     - +7.64

Static drop 1.38% on VDD and 1.41% on VSS (9.67 and 9.88 mV), as on top-route-10 to -12.
The faults group, which plants each fault of ``tests/faults`` in a copy of the project and
runs the groups that must catch it (the layout faults C1 and C2 each with its own
extraction), started at 23:55 and had not reported when this record was written, so the
run has no verdict here.

Own checks on the final databases
---------------------------------

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make check-scan-top``
     - every item passes: 8 chains traced, 477 flops each, 0.00% apart; 8 channels of
       5,661 flops with partition-route-13's chains
   * - ``make check-clocks-top`` with ``CHECK_SPEF`` the flow's final extraction
     - partitions +15.5 to +51.7 ps from the top's launch registers, every item within
       60 ps; ``clk`` at the top's registers 691.2 to 885.1 ps, mean 824.0 ps (slow);
       partition clock pins 501.5 to 548.4 ps
   * - ``make check-layout-top``
     - 0 of 23 items failed; 30,054 standard cells, 14.2% SLVT
   * - ``make scan-sim`` (both levels)
     - SCAN SIM PASS: 8 channels of 5,661 flops and the partition's 16 chains of 324
       flops, each flushed end to end
   * - ``make xsim``
     - XSIM PASS: every control output at 0 or 1 from 16 cycles into the reset to 400
       cycles after its release
   * - ``make bist-netlist``
     - BIST NETLIST PASS: ``job_ready`` 199 cycles after the reset, BIST done 1,520 core
       cycles after the start bit, every fail bit of the eight partitions clear
   * - ``make flat-timing FLAT_SOURCE=flow`` with partition-route-13
     - FLAT TIMING FAIL, 8 of 10 sessions (the script's verdict, added after this run's
       sessions and taken on them with ``make flat-timing-verdict``): func, bist and tap
       setup -26.3 ps at the slow corner (150 endpoints, -1,393.9 ps), worst
       ``ch4_req_ready`` into partition 4's ``u_fill_drain.ch_req_addr[28]``; from the
       top's registers into the partitions -3.2 ps (``u_job_queue.part_meta_base[224]``
       into partition 7), to the channel outputs -4.5 ps (``ch3_wr_data[160]``); hold
       -4.0, -1.6 and -0.6 ps at the fast corner in every mode at partition 4's
       ``ch_hit_req_valid``, ``ch_rd_valid`` and ``ch_req_ready``; shift and capture
       setup +599.7 ps
   * - ``make handoff``, ``make check-handoff``
     - 40 files written; HANDOFF READBACK PASS, 58 items (the top's func, bist and tap
       sessions at setup +4.6 ps and hold +5.5 ps, shift and capture at +599.7 ps and
       +5.5 ps; the TAP sequences met every expectation on the bench)

Open after this run
-------------------

- ``wire8272/A`` at 455.3 ps: the late stage's repeater should stand at the middle of the
  route walked from the driver, and the reroutes laid both repeater nets on M2 and M3
  where the main route had used M6 and M7; the wire of top-route-14 read 325.6 ps.
- Flat hold at partition 4's channel inputs (-4.0 ps) and flat setup (-26.3 ps): the
  partition's views leave out the derates and the input slew, and partition 4's clock,
  wire-dominated on the trunk, scales with the corner less than the top's launch
  registers' clocks do; a cell before those pins cannot meet flat timing's hold without
  taking sign-off's setup below zero. The tree stage would have to build partition 4's
  branch of cells as the other partitions' are.
