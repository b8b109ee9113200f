mover-width: cell count and page time against MOVER_BYTES
=========================================================

The partition was synthesized with each mover width on a copy of the RTL in the build
folder, and the top-level bench was run on copies with 16 and 24. Synthesis used the
flow's settings of partition-place-1; the bench runs used the RTL of commit 618eee1.

.. list-table::
   :header-rows: 1

   * - ``MOVER_BYTES``
     - partition cells after synthesis
     - bench
     - page time (workload)
   * - 16
     - 31,536
     - 12 of 12 runs pass
     - 486 cycles
   * - 24
     - 30,805
     - 9 of 12 runs fail: every page written after a repack has wrong bytes
     - not measured
   * - 32
     - 33,638
     - 12 of 12 runs pass
     - 358 cycles

The flops of the prefix sum, hit port, fill and drain and metadata cache do not
depend on the width, so the count stays far above the 24,000 of the plan at every
width. At 16 the page time is over the limit of 450 cycles, and 24 is not a width
that the mover supports, since it does not divide the 32-byte row. ``MOVER_BYTES``
stays at 32, and the outline grows instead (specification, Floorplan).

The bench of the 24-byte copy reported, for example::

    error: cycle 904: channel 0 page 61 beat 0 after the job: 0000000000000000
    80ae99de412cbdec..., expected e4f1a7a8fe4eb7f680ae99de412cbdec...
