top-place-4: both levels from one make run
==========================================

``make place-top`` rebuilt both levels from the current RTL and scripts in one run:
synthesis, the partition's floorplan, placement (partition-place-4, identical to
partition-place-3) and abstract, then the top's floorplan and placement. Figures
are at the slow corner with the func constraints, ideal clocks and placement
parasitics.

.. figure:: top-place-4.png

   Cell density of the top after detailed placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-3
     - top-place-4
   * - cells from synthesis
     - 19,125
     - 19,267
   * - setup WNS, ``tck`` (ps)
     - -2432.4
     - -2327.1
   * - setup WNS, ``clk`` (ps)
     - -127.3
     - -7.5
   * - setup TNS, all clocks (ps)
     - -3181.6
     - -2334.6
   * - endpoints failing setup after repair
     - 13
     - 2
   * - hold WNS before the clock tree (ps)
     - +20.8
     - +19.6
   * - global-route overflow after 10 extra iterations (GCells)
     - 820, on M3
     - 410, on M3

The two failing endpoints are ``u_tap.tdo``, at the end of the unregistered
``tdi`` chain of top-place-1, and the reset pipeline's input of the farthest
partition (``g_part[7].u_part/rst_n``, -7.5 ps). The completion arbiter and the
``META_BASE`` copies met timing in this run with the new top RTL, so their margin
still depends on where the placer puts them.

Not checked
-----------

As in top-place-2: the overflow was not located, and hold, the clock tree,
routing and the modes other than func were not run in the flow.
