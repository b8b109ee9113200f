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

   Cell density of the routed and swapped database (``5_eco.odb``), with the eight
   partitions in green (``flow/scripts/picture.py``).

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
       net on ``u_job_queue.queue_job[1][108]/D`` routed again; it had not ended when
       this record was written, and neither the final stage nor the top's sign-off had
       run
