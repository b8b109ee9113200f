top-route-14: the top on the repaired RTL and partition-route-13's views
=======================================================================

The top's stages from the clock tree to the GDS and its views, at 8 threads, on
partition-route-13's final views (mean ``clk`` arrival at the partition's port registers
285.0, 213.5 and 172.3 ps at the slow, typical and fast corners). Synthesis, the floorplan
and placement are top-route-13's (same RTL, same scripts), which were made on
partition-route-12's views: they were kept with ``make -o`` to save about 30 minutes, so
a rebuild from an empty folder, which places the top on partition-route-13's views,
need not repeat this run exactly. The clock tree started at 07:04.

.. figure:: top-route-14.png

   Cell density of the final database (``6_final.odb``), with the eight partitions in
   green (``flow/scripts/picture.py``).

.. figure:: top-route-14-gds.png

   The final GDS with the partitions' merged (``flow/scripts/gds_picture.py``).

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - clock tree
     - trunk goal 837.1 ps on the placement estimate, every partition within 11.1 ps
       of it after three rounds, 487 delay buffers put in and 20 taken out; setup
       -14.4 ps, hold -17.5 ps
   * - global route
     - before repair -37.6 ps and -78.2 ps (hold at ``u_job_queue.queue_count[4]/SI``);
       setup repaired to +5.17 ps; function hold to -5.99 ps at partition 4's
       ``ch_rd_valid``; shift hold -54.8 ps and capture hold -28.7 ps before their
       repairs; 61 of 94 chain hops across taps under 50 ps; 243 cells added; after the
       closing incremental route setup -26.2 ps and hold -18.2 ps, 162,871 um2
   * - detailed route
     - 7,943, 896, 505, 10, 5, 5, 4 and 0 violations after eight passes, 57.5 minutes
   * - repair after routing
     - on the routed extraction setup -45.4 ps and hold -7.1 ps; 10 slew swaps; setup
       swaps to -11.7 ps; every top tap one buffer later and 26 clock-cell swaps, least
       slack -4.92 ps (hold at partition 4's ``ch_rd_valid``); 52 hold swaps; 253 cells
       swapped in all, every wire kept
   * - insertion, first run
     - stopped before its reroute: the list of pins whose nets are routed again named the
       partition's ``u_prefix_sum.g_group[2].group_store[64]/D``, which is no cell of the
       top (the list is now per level)
   * - insertion, second run
     - on the routed extraction setup +1.94 ps, hold -4.92 ps; repeaters
       (``BUFx6f_ASAP7_75t_SL``) on 8 nets from 315.0 to 350.3 ps, ``wire8272/A``
       (325.6 ps, from (312.0, 138.0) to (252.0, 266.0) um) left with no point of its
       paths outside the partitions; two clock drivers sized up, five ``tck`` pins of
       the partitions (75.0 to 180.3 ps) given a buffer of their own, partition 4's
       ``clk`` pin (61.9 ps, driven by the trunk's ``clkbuf_trunk_21``) left; an
       ``HB1xp67_ASAP7_75t_SL`` before partition 4's ``ch_rd_valid`` (-4.92 to +4.55 ps),
       no cell of the list for its ``ch_hit_req_valid`` (-1.64 ps) and ``ch_req_ready``
       (-1.08 ps); in shift and capture an ``HB4xp67_ASAP7_75t_R`` before
       ``u_core_reset_sync.meta_q`` (-55.77 to -4.07 ps) and before
       ``u_cdc_handshake.u_loaded_sync.meta_q`` (-3.53 to +48.09 ps); hold -5.28 ps
       after the stage's edits; 16 cells added, 2 resized, 194 nets touched (159 of them
       beside the new cells). Detailed routing stood at 1,141 and 234 violations after
       two passes of about 23 minutes and stopped in the third:
       ``[ERROR DRT-1231] Pin u_job_queue.queue_job\[1\]\[108\]$_DFFE_PP_/D does not have
       access point``
   * - insertion, third run
     - started at 10:42 with the top's neighbouring nets no longer routed again and the
       net on ``u_job_queue.queue_job[1][108]/D`` routed again; stopped when the session
       ended, in the first pass of detailed routing (248 violations at 50%)
   * - insertion, fourth run
     - the same script again, with an endpoint allowed up to three cells in a row and a
       swap of the driving buffer where no cell fits: the shift-mode miss at
       ``u_core_reset_sync.meta_q`` took a second ``HB4xp67_ASAP7_75t_R`` (-4.07 to
       +34.19 ps); every swap of the port buffers before partition 4's
       ``ch_hit_req_valid`` and ``ch_req_ready`` read less hold, the slower thresholds
       too. A probe on ``5_eco.odb`` with the same extraction showed why: a net whose pins
       change loses its extracted wires in the session (``ch_req_ready`` read hold
       -3.85 ps and setup 17.31 ps after a trial cell was put in and taken out, against
       -1.08 ps and 12.70 ps), whereas a swap keeps them (the port buffer as
       ``BUFx4_ASAP7_75t_SL`` read -5.51 ps and 25.87 ps). Stopped in the first pass of
       detailed routing (370 violations at 60%)
   * - insertion, fifth run
     - trials set the pin's net's wire capacitance (2.4 to 2.8 fF) as its load, and the
       port buffer is tried at six sizes and three thresholds with each of the first five
       cells of the list. Its first start stopped on reading that capacitance from
       ``report_net``'s printout (the session's output is not caught in a variable); the
       script now reads it from the net (``wire_capacitance``). Partition 4's inputs:
       ``ch_hit_req_valid`` port buffer ``BUFx4_ASAP7_75t_SL`` and a
       ``BUFx2_ASAP7_75t_SL`` (hold -1.64 to +3.20 ps, setup 9.63 to 5.71 ps),
       ``ch_rd_valid`` an ``HB1xp67_ASAP7_75t_SL`` (-4.92 to +5.31 ps, setup 5.95 ps),
       ``ch_req_ready`` port buffer ``BUFx4_ASAP7_75t_SL`` and an ``HB1xp67_ASAP7_75t_SL``
       (-1.08 to +4.58 ps, setup 4.61 ps); function hold +3.20 ps after the edits, on the
       stage's figures, which leave out the wires' resistance; the shift-mode miss at
       ``u_core_reset_sync.meta_q`` two ``HB4xp67_ASAP7_75t_R`` (-55.77 to +34.19 ps);
       19 cells added, 4 resized, 43 nets touched. Detailed routing stood at 736 and 204
       violations after two passes (25 and 22 minutes) and stopped in the third on
       ``[ERROR DRT-1231] Pin u_job_queue.skid_entry\[0\]\[80\]$_DFFE_PP_/SE does not
       have access point``, a scan-enable net of 25 pins at (15.9, 536.0) um, about 30 um
       from the nearest new cell; the other pin, ``queue_job[1][108]``, lies at
       (208.3, 407.2) um, near no new cell
   * - insertion, sixth run
     - the same edits, with the net on ``skid_entry[0][80]/SE`` routed again too (19 cells
       added, 4 resized, 44 nets touched): detailed routing at 746, 206, 171 and 0
       violations after four passes, 45.0 minutes
   * - swaps again (``5_eco2.odb``)
     - on the new extraction setup -1.78 ps (``ch4_req_ready`` into partition 4) and hold
       +5.81 ps; setup swaps sized six port buffers and the hold cell before
       ``ch_req_ready`` up, each kept at its footprint (no gain); hold swaps took partition
       4's ``ch_rd_valid`` from +3.80 to +5.28 ps (its port buffer to
       ``BUFx4_ASAP7_75t_L``); 5 cells swapped, every wire kept
   * - final
     - setup -1.78 ps, hold +5.28 ps, 162,873 um2 (partitions included), 80% utilization;
       GDS with the partition's merged, views of the top

Sign-off
--------

A whole ``signoff`` run on the final database (``make signoff-sayama_rpe
SIGNOFF_FLAGS='-j 10 --record'``), started at 16:14 with the rows
``sayama_rpe:electrical`` and ``sayama_rpe:slack:setup/*/SS`` in ``signoff/pending``
(the second added from the flow's final report, -1.78 ps). Excerpt of its output:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  bench        17 of 17 items passed, 124 s
   PASS  coverage     8 of 8 items passed, 140 s
   PASS  crossings    18 of 18 items passed, 317 s
   PASS  equiv        6 of 6 items passed, 318 s
   PASS  gatesim      24 of 24 items passed, 357 s
   PASS  placement    4 of 4 items passed, 380 s
   PASS  grid         7 of 7 items passed, 678 s
   PASS  rtl          6 of 6 items passed, 942 s
   PASS  mutants      3 of 3 items passed, 1043 s
   PASS  macros       7 of 7 items passed, 1205 s
   PASS  lvs          7 of 7 items passed, 1385 s
   PASS  parasitics   3 of 3 items passed, 1552 s
   OPEN  electrical   21 of 31 items passed, 1555 s
           fail slew/func/SS: 1 pins over; worst wire8272/A 0.3256 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst wire8272/A 0.3203 ns (at most 0.32)
           (the same pin in bist, shift, capture and tap)
   OPEN  slack        87 of 90 items passed, 1556 s
           fail setup/func/SS: -0.00469 ns (at least 0), ch4_req_ready to
             g_part[4].u_part/ch_req_ready; 3 of 10848 endpoints miss, by 0.005573 ns in all
           (the same in bist and tap)
   PASS  corners      20 of 20 items passed, 1556 s
   PASS  power        5 of 5 items passed, 3072 s
   PASS  ir           2 of 2 items passed, 4037 s
   PASS  clocks       55 of 55 items passed, 4660 s
   PASS  exceptions   3 of 3 items passed, 4660 s
   PASS  constrained  40 of 40 items passed, 4664 s
   PASS  sdc          49 of 49 items passed, 4697 s
   PASS  routing      6 of 6 items passed, 5082 s
   PASS  drc          3 of 3 items passed, 5538 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s

Every slack item but the three setup items above passed, hold included, and every clock
and port skew item. The faults group had not reported when this record was written (105
minutes into the run), so the run has no verdict here.

Own checks on the final databases
---------------------------------

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make check-scan-top``
     - every item passes: 8 chains traced, 477 flops each, 0.00% apart; 8 channels of
       5,661 flops with partition-route-13's chains; no chain ends on a first
       synchronizer stage
   * - ``make check-clocks-top`` with ``CHECK_SPEF`` the flow's final extraction
     - partitions +3.4 to +51.6 ps from the top's launch registers, every item within
       60 ps; ``clk`` at the top's registers 691.2 to 885.3 ps, mean 824.1 ps (slow);
       without ``CHECK_SPEF`` (global-route estimate) +12.2 to +44.3 ps
   * - ``make check-layout-top``
     - 0 of 23 items failed; 30,051 standard cells, 14.1% SLVT; widest channel 12.0 um
   * - ``make scan-sim`` (both levels)
     - SCAN SIM PASS: 8 channels of 5,661 flops (17 latches in channels 0 to 5, 18 in 6
       and 7) and the partition's 16 chains of 324 flops, each flushed end to end
   * - ``make xsim``
     - XSIM PASS: every control output at 0 or 1 from 16 cycles into the reset to 400
       cycles after its release
   * - ``make bist-netlist``
     - BIST NETLIST PASS: ``job_ready`` 199 cycles after the reset, BIST done 1,520 core
       cycles after the start bit, every fail bit of the eight partitions clear
   * - ``make flat-timing FLAT_SOURCE=flow`` with partition-route-13
     - func, bist and tap: setup -51.9 ps at the slow corner (153 endpoints, -1,881.1
       ps), worst ``u_job_queue.part_meta_base[219]`` into partition 7's
       ``u_job_ctrl.meta_base[9]``; from the channel inputs -26.6 ps (``ch4_req_ready``),
       to the channel outputs -8.4 ps (``ch3_wr_data[160]``); hold -11.7 ps at the fast
       corner in every mode (16 endpoints, -69.6 ps), at ``ch4_hit_req_valid`` into
       partition 4's ``u_hit_port.ch_hit_req_ready``; shift and capture setup +599.7 ps
   * - ``make handoff``, ``make check-handoff``
     - 40 files written; HANDOFF READBACK PASS, 58 items (the top's func, bist and tap
       sessions at setup -1.8 ps and hold +5.3 ps, shift and capture at +599.7 ps and
       +5.3 ps; the TAP sequences met every expectation on the bench)

Open after this run: setup at ``ch4_req_ready`` into partition 4 wants a hold cell with
less delay at the slow corner than ``HB1xp67_ASAP7_75t_SL`` (or the stage's trials timed
with the wire's resistance), which needs another reroute; the slew pin
``wire8272/A``; and the flat boundary misses.
