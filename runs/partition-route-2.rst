partition-route-2: detailed routing bounded at six passes, lost at its end
=========================================================================

The routing stage of partition-route-1 again, from the same clock-tree database
(``build/flow/rpe_partition/4_cts.odb``), with detailed routing bounded at six passes
so that a run always writes its database. Global routing and the router's passes
repeated partition-route-1's figures exactly, as a run at a fixed thread count does:

.. list-table::
   :header-rows: 1

   * - Router pass
     - Violations after it
   * - first
     - 13,916
   * - 1
     - 2,375
   * - 2
     - 1,782
   * - 3
     - 58
   * - 4
     - 26
   * - 5
     - 20

The stage then stopped before it wrote ``5_route.odb``::

   [INFO DRT-0180] Post processing.
   Error: route.tcl, 41 can't read "::route_passes": no such variable

``route.tcl`` had been edited while the run was in detailed routing, to take the pass
bound from a variable. OpenROAD reads its script as it runs it, so after the router
it read the new text from the old position, and the new line used a variable that the
old text had never set. Nothing of the two hours of routing was kept.

What followed: the stage was started again unchanged (partition-route-3), and no flow
script is edited while a stage that runs it is running. To keep the top on time, the
top is now built on the partition's clock-tree views (``make abstract-cts``) rather
than its final ones (run top-route-1).
