top-route-13: the top on the repaired RTL, stopped in detailed routing
=====================================================================

``make final-top abstract-top`` at 8 threads from an empty top build folder, on the RTL
whose AHB-to-core handshake raises its request flag two ``hclk`` edges after the word
and keeps the word through a fabric reset, and on partition-route-12's final views. The
flow is top-route-12's. It was stopped at 50% of the first pass of detailed routing,
because the global-route stage had shown that the partition's views carry its hold miss
at ``ch_req_ready`` into the top (below) and the machine was needed for the partition's
sign-off.

.. figure:: top-route-13.png

   Cell density after the global-route stage (``5_1_grt.odb``), with the eight
   partitions in green.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 19,353 cells
   * - clock tree
     - trunk goal 844.3 ps on the placement estimate, every partition within 11.1 ps of
       it after three rounds, 493 delay buffers; setup -26.3 ps, hold -21.6 ps
   * - global route
     - before repair -85.1 ps and -75.8 ps; shift hold -55.1 ps and capture hold
       -25.2 ps before their repairs; 62 of 94 chain hops across taps under 50 ps;
       176 cells added; after repair setup -72.1 ps and hold -72.8 ps
   * - detailed route
     - 2,689 violations at 50% of the first pass when stopped

The worst hold path after the global-route stage ends at partition 4's ``ch_req_ready``,
where the partition's fast view asks for 154.8 ps of hold:

.. code-block:: text

     0.7  483.3 v ch4_req_ready (in)
    19.3  502.7 v port_buffer_4124/Y (BUFx2_ASAP7_75t_R)
     4.3  506.9 v g_part[4].u_part/ch_req_ready (rpe_partition)
   ...
    23.3  416.9 ^ g_part[4].u_part/clk (rpe_partition)
   154.8  579.7   library hold time
          -72.8   slack (VIOLATED)

That arc comes from the partition's own path from ``ch_req_ready`` into
``u_fill_drain.page_read_sent``, 18.0 ps short of hold in partition-route-12, whose clock
comes late through an 84.9 ps leaf buffer. The top is to be built again once the
partition's hold and port skew are closed. top-route-12 (the RTL before these repairs)
remains the last top that was routed and signed off.
