Design review
=============

The plan of the engine was reviewed before design work by working concrete cases
through it step by step: ordinary operation, limits, errors and mode changes, and the
area, timing and power budgets. Each row is a fault that the review showed with a
failing case, and the fix that the Specification and the Interface now carry. Rows
R1 to R13 are the first review. Rows S1 to S6 are cases from a second review of the
plan, and their fixes (controller rules 3 to 5, the read fence, the order of the
metadata and page reads, and the reset synchronizer) were added after it. S7 was
found by the protocol model.

The last column names the test or run that covers the case, and the planted fault that
removes the fix (Planted faults, below) or the reason why there is none. Bench runs are
runs of ``sayama_rpe_tb``, and the Murphi models are run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A partition finishes and the top's arbiter register takes its completion, so
       the partition drops the page. The controller holds ``job_done_ready`` low for
       20 cycles. A hit two cycles later gets MISS, and the controller reads the old
       layout (or the zeroed resized slot) from memory.
     - The top sends each partition a delivered pulse when the controller accepts its
       completion. The page stays current, and no new job starts, until then.
     - ``rpe_protocol.m``, bench run ``delivered`` (completion held back, hits to
       the finished page). Fault ``delivered_ignored``
   * - R2
     - high
     - Two jobs for one page are queued back to back. The second one's fill reads the
       page before the controller has written the first one's resized line, and its
       drain writes zeros over that line.
     - Controller rules 1 and 2: no job for a page until the previous completion has
       been received and the resized line's write accepted, and the channel keeps
       the order of requests to one address.
     - ``rpe_protocol.m``, bench run ``ordering`` (the controller model obeys and
       asserts rule 1, and the channel model executes requests to one address in
       acceptance order). No fault, because both rules belong to the controller and
       the channel, which only the bench models
   * - R3
     - high
     - The controller packs a freed page afresh and writes new sizes to memory. The
       cache still holds the old entry, and a later job repacks with stale sizes.
     - The job carries the page's generation, and an entry with another generation
       is a miss. The engine writes and returns generation plus one.
     - bench run ``generation`` (metadata rewritten in the memory model, then a job
       for that page). Fault ``generation_ignored``
   * - R4
     - medium
     - BIST waits for idle partitions but the queues keep dispatching. A queued job
       reaches a partition with BIST's first command and drains March data to memory
       as its page.
     - BISTCTL also stops dispatch. BIST starts only with dispatch stopped, every
       partition idle and no completion undelivered.
     - bench run ``bist_jobs`` (BISTCTL set while the controller holds back the
       completions, so that jobs wait in the top's queues). Fault
       ``dispatch_during_bist``
   * - R5
     - medium
     - The workload keeps jobs queued. A page time counted from acceptance on
       ``job_*`` reads about 2,000 cycles although no page takes more than about
       400.
     - The page time runs from the cycle a job leaves its queue, and the queue wait is
       reported beside it.
     - bench run ``workload`` (figure ``page_cycles``). No fault, because the page
       time is the bench's own measurement and nothing in the RTL carries the fix
   * - R6
     - high
     - TAP flops with a synchronous reset need ``tck`` edges. At power-up with
       ``tck`` stopped, ``test_mode`` and the BIST start are X, the reset bypass
       selects on X, and ``job_ready`` and the state machines load X.
     - The TAP's controller, IR, SEGSEL, TESTCTL and BISTCTL flops are cleared
       directly by ``trst_n``. The fix is in the RTL.
     - the four-state reset run in Icarus with ``tck`` held at 0, ``make xsim`` on
       the netlists and ``tests/faults/xsim_rtl.sh`` on the RTL. Fault
       ``tap_sync_reset``
   * - R7
     - high
     - ``META_BASE`` is written and the core alone is reset. The first job fetches
       metadata from base 0 and writes through over another page's metadata. A
       fabric reset alone splits the two copies the other way.
     - After a reset of one side alone, that side reloads the configuration from the
       other before it takes traffic, and ``job_ready`` stays low until the core's
       reload is done.
     - bench run ``resets`` (each reset alone in mid-traffic, then an access in the
       first cycle after), bench run ``ahb``. Faults ``job_ready_before_reload`` and
       ``fabric_no_readback``
   * - R8
     - high
     - ``trst_n`` pulses during BIST. BISTCTL clears, the job port reopens while BIST
       still holds the macros, and a job repacks with BIST data from the metadata
       store.
     - The port and dispatch reopen only when BISTCTL is clear and the sequencer's
       busy flag on ``clk`` has fallen, after the valid bits have been cleared.
     - bench run ``bist_jobs`` (TAP reset during BIST while jobs wait, then a job
       that matches the zeros that BIST leaves in the metadata store). Faults
       ``dispatch_stop_bistctl_only`` and ``cache_kept_in_bist``
   * - R9
     - medium
     - With 64 slots of at most 64 bytes the total never exceeds 4096, so an overflow
       check cannot fire, while a size of 65 to 127 passes and later breaks hits and
       the merge window.
     - A size above 64 completes at once with SIZE_ERROR and no channel request.
       Totals are 13 bits.
     - bench run ``sizes`` (sizes 0, 64 and 65 to 127, lines 0 and 63 resized).
       Faults ``size_error_off`` and ``totals_12_bits``
   * - R10
     - high
     - A 50 um column for the top's logic between the partition columns is a channel
       over the 12 um limit. With 12 um there and the logic in it, the die is
       1.63:1 instead of 1.4:1.
     - Every channel is at most 12 um. The top's logic sits in two 23 um strips at
       the die edges, and the partitions' ports face the outer edge.
     - ``scripts/check_floorplan.py`` in CI (channel widths, aspect, pin edges),
       with its bad-input cases in ``make check-floorplan-bad`` and ``make
       check-targets-bad``. No fault, because the fix lies in the floorplan
   * - R11
     - high
     - With VDD and VSS bumps alternating at 50 um, one rail's bumps are 71 um apart,
       and the macros alone load a partition at 1.3 W/mm\ :sup:`2`. Scaled from a
       reference design of the kit, the top's drop is about 2.1%, over a 1.6% share, while the
       partition needs little of its 0.8%.
     - The 2.4% at the load is shared 0.5% partition and 1.9% top. Each bump is given
       to sign-off as the source points under its pad, and the M8 and M9 straps are
       sized for the top's share.
     - ``make early-ir`` on the placed top with the bump map of ``make bumps``, and
       ``signoff`` IR at both levels. No fault, because the fix lies in the bump map
       and the straps of the flow
   * - R12
     - high
     - Two hits one cycle apart to a 64-byte slot at old offset 40. The first holds A
       for three cycles, the fill takes the next, and the second answers 9 cycles
       after its acceptance. A beat already in the fill register costs one more.
     - ``ch_hit_req_ready`` stays low while an accepted hit holds A and for one cycle
       after. ``ch_rd_ready`` falls at the edge that accepts the hit, and the fill
       register holds the beat in flight.
     - bench run ``hits`` (back-to-back hits, each asserted within 8 cycles),
       ``rpe_pipeline.m``. Faults ``hit_gap_removed`` and ``fill_open_at_hit``
   * - R13
     - medium
     - The page read was issued after a metadata miss, so the channel latency counted
       twice (339 + 2L, over 450 beyond L = 55).
     - The page read moved to job acceptance. S4 has since put it back behind the
       metadata on a miss, and the miss case again counts L twice (Specification,
       Cycle budget).
     - bench run ``workload`` with metadata misses (figure ``page_cycles``), bounded
       at 450 cycles by ``make check-targets``. No fault, because S4 has undone
       the fix in the only case that it changed
   * - S1
     - high
     - The controller writes another line of a page while the page is being repacked.
       The drain rewrites the whole page from B and the write is lost.
     - Controller rule 3: writes to the page and its metadata are accepted before the
       job, and later ones wait for the completion.
     - ``rpe_protocol.m`` (counterexample with the rule off), bench run ``ordering``
       (an in-place write of each held page accepted before its job is sent). Fault
       ``rule3_off`` in the controller model
   * - S2
     - high
     - A hit gets MISS just before the page becomes current, and the controller's
       memory read for it is accepted after the engine's page write. It returns
       repacked bytes for the old layout.
     - The read fence (``ch_fence_*``). The page write waits until the controller has
       had every read of the page accepted.
     - ``rpe_protocol.m``, bench run ``ordering`` (memory reads after MISS hold the
       fence past the fill on both fence channels). Faults ``fence_ignored``,
       ``fence_ignored_one_channel`` and ``fence_unheld_one_channel``
   * - S3
     - high
     - The core is reset while a read is outstanding. The channel still returns the
       old job's beats, and the next job takes them as its metadata.
     - Controller rule 5: the channel drops the engine's outstanding read beats and
       ends its unfinished write before ``rst_n`` is released.
     - bench runs ``resets`` and ``ordering``, with a channel model that ``rst_n``
       does not reset. Fault ``rule5_off`` in the channel model
   * - S4
     - high
     - On a metadata miss with both reads outstanding, the channel returns the page
       first. The fill holds the page beat with ``ch_rd_ready`` low until the offsets
       are ready, the offsets need the metadata behind it, and the partition hangs.
     - The page read is requested only after both metadata beats have arrived. The
       miss case costs L + 2 more cycles (Specification, Cycle budget).
     - bench run ``ordering`` (random read return latency), ``rpe_protocol.m``,
       ``rpe_pipeline.m``. Fault ``page_before_meta``, also against ``workload``
   * - S5
     - high
     - The controller reads the resized line during the repack and gets MISS, or DATA
       after the completion. Memory and A hold stale bytes or zeros for that line.
     - Controller rule 4: from sending the job until its write of the resized line is
       accepted, the controller serves that line from its own write data, whatever
       the hit port returns.
     - ``rpe_protocol.m``, bench runs ``hits`` (hits to the resized line of a job in
       the top's queue, every memory read after MISS checked against the
       controller's newest value) and ``delivered``. Fault ``rule4_off`` in the
       controller model
   * - S6
     - medium
     - ``rst_n`` is asserted asynchronously into flops with a synchronous reset. They
       enter reset in different cycles, and a channel request can be presented for
       one cycle with no job behind it.
     - ``rpe_reset_sync`` synchronizes the assertion as well as the release, with
       flops that have no asynchronous clear, and its output is timed as an ordinary
       single-cycle path.
     - timing sign-off of the reset paths in every mode, bench run ``resets``
       (``job_ready`` falls 3 edges after the edge that samples a one-edge
       ``rst_n``). Fault ``reset_async_assert``. The constraint has no fault (see
       Planted faults)
   * - S7
     - high
     - Found by the protocol model. The top has taken a completion and the controller
       accepts it before the delivered pulse reaches the partition. The controller
       writes another line of the page in place and sends the next job for the page.
       A hit to that line meets the old job, still current, and gets the old slot as
       DATA (or RESIZED for a line the controller is not resizing).
     - From the hand-off of the completion to the top until the delivered pulse, every
       hit to the page is answered RETRY.
     - ``rpe_protocol.m`` with the fix turned off, bench run ``delivered`` (RETRY in
       every held-completion window). Fault ``handoff_not_retry``

Review of the first full pass
-----------------------------

Rows C1 to C9 are findings of a review of the first layouts of both levels
(partition-route-4 and top-route-2) and their sign-off reports. Each row names the
figure that showed the fault and the run or check that covers the fix. C1 and C2 are
fixes in the top's constraints and C4 and C5 in the RTL (C5 also in the flow). C3 and
C6 to C9 lie in the flow and the floorplan alone, so no planted fault applies to them.
Why C4 has none, and how the faults of C1 and C2 are judged, is set out below the
table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - ``shift.sdc`` and ``capture.sdc`` sourced the crossing constraints, so ``clk``
       and ``hclk`` were timed as asynchronous in the test modes, with a 1 ns bound
       and no hold check on the chain hops between the two trees. The tester drives
       both clocks from one source in phase.
     - The asynchronous bounds and hold exclusions apply in ``func``, ``bist`` and
       ``tap`` only. In ``shift`` and ``capture`` the two clocks are timed as one
       synchronous pair, and the hops through the lockup latches are hold-checked.
     - sign-off ``slack`` of the top in ``shift`` and ``capture``. Fault
       ``c1_test_modes_asynchronous``, judged on the top's layout
   * - C2
     - high
     - In the 1 GHz modes the setup false paths on the scan ports and on the
       partitions' ``scan_in`` pins overrode the crossing bound on the two scan hops
       that change clock, and ``constrained`` failed at the top.
     - The two hops carry a ``set_max_delay`` bound with a written reason, and the
       scan ports' input delay counts from the clock edge without a reference pin.
     - sign-off ``constrained`` and ``exceptions`` at the top. Fault
       ``c2_scan_hops_unbounded``, judged on the top's layout (``constrained``
       fails 3 items with it on top-route-11, below)
   * - C3
     - high
     - Nothing repaired timing between the clock-tree stage and detailed routing.
       The partition's setup went from -104.9 ps after the tree to -308.6 ps at
       sign-off.
     - A stage of its own (``flow/scripts/grt.tcl``, ``5_1_grt.odb``) buffers the
       ports, ties each constant load, and repairs slew, setup and hold on
       global-route parasitics before detailed routing. Placement keeps 50 ps of
       setup margin. The repair after routing (``eco.tcl``) is in the chain to the
       final database and reports the cells it changed.
     - the stage logs of each run (``5_1_grt.log``, ``5_eco.log``) and sign-off
       ``slack`` of each level. A flow fix, with no fault
   * - C4
     - high
     - The write buffer's data select was a decode of the drain state and the
       buffer flags that fanned out to 512 bits of both slots (worst setup -308.6
       ps, 373 endpoints, partition-route-4).
     - The select is registered one cycle early, with one kept copy per byte lane.
     - sign-off ``slack`` of the partition. No fault, because the change is
       cycle-equivalent at every port, so no bench run can see it. The bench runs
       at both levels show the function unchanged
   * - C5
     - high
     - The top's tree balanced the partitions' clock pins as plain sinks, and
       partitions 0, 1, 2, 4 and 5 were clocked 68 to 129 ps ahead of the top
       registers that face them (worst setup -184.8 ps into the partitions'
       ``rst_n``).
     - The partitions' clock pins have a tree of their own, and delay buffers
       place each partition's port registers on the mean arrival of the top's
       boundary registers, from the insertion delay that the partition's view
       stage measures (``flow/scripts/clock_trunk.tcl``). The partition registers
       ``rst_n`` once before its fan-out.
     - own check ``check_clocks.py`` (clock arrival between levels), sign-off
       timing of the top. Fault ``partition_reset_unregistered`` removes the reset
       register, which bench run ``resets`` sees in the partition's reset latency
   * - C6
     - medium
     - Clock slew reached 268.3 ps at a ``tck`` synchronizer at the top and 137.9 ps
       beside an SRAM in the partition, and port registers were up to 79.4 ps
       (partition) and 68.7 ps (top) from their clock's mean arrival, against 60
       and 50 ps.
     - Each SRAM has a clock buffer of its own beside it. After the tree, a weak
       leaf is sized up and a lone far sink gets a buffer, and port registers are
       moved up or delayed until they are within 35 ps of the mean. The clock
       slew repair at the top buffers sinks within 40 um of each other as one
       group. After routing, the ECO stage measures the port registers on the
       routed database's extraction and moves the clock cells of late ones, from
       the leaf up to their clock gate, one threshold faster, and the leaf and its
       parent of early ones one slower (``flow/scripts/port_skew.tcl``).
     - sign-off ``clocks`` at both levels. A flow fix, with no fault
   * - C7
     - medium
     - The partitions' ``part_id`` pins were driven from shared tie cells and
       ``test_mode`` from one register across the die (slew up to 4.17 ns at 407
       pins).
     - Every load gets a tie cell of its own beside it, and the test-mode register
       is copied for each partition like the other broadcast registers.
     - sign-off ``electrical`` at the top. A flow fix, with no fault, because the
       copies and the ties are made in the database (``clone_broadcast.tcl`` and
       ``grt.tcl``), and the RTL still has one ``test_mode``
   * - C8
     - medium
     - The partition's tree stage added 5,016 hold buffers, which took utilization
       from 55% to 58.2%. About 770 of the endpoints were SRAM inputs, which need 50
       ps of hold, and about 500 were scan inputs whose neighbours sat on other leaf
       buffers. The hold cells were barred and the margin was read as 0.015 ps.
     - The chains are restitched after the tree so that neighbours share a leaf,
       the SRAMs are clocked from buffers of their own with their registers, the
       kit's hold cells are released, and the margins are given in ps.
     - own check ``check_floorplan.py`` (utilization), ``check_scan.py`` (chains,
       balance and lockups). A flow fix, with no fault
   * - C9
     - medium
     - Seven M4 spacing markers where a macro's ``rdata[0]`` pin met the macro
       stacked against it, eleven M2 markers on the keep-out's west edge, and a
       static drop of 0.666% in the partition against its 0.5% share.
     - Stacked macros stand 2.16 um apart with the gap blocked for cells, the
       keep-out's edges lie on the 0.108 um grid with a halo of four rows, and
       the M5 straps stand at 2.7 um in place of 5.4 um.
     - sign-off ``routing``, ``drc`` and ``ir`` of the partition. A floorplan and
       supply fix, with no fault

Faults for rows C1 to C9
~~~~~~~~~~~~~~~~~~~~~~~~

The reset register of C5 changes what the partition's ports do. A partition's flops
take the reset at the fifth ``clk`` edge after the edge at which the synchronizer
first samples ``rst_n`` low (Specification, Resets), one edge later than without the
register. Bench run ``resets`` requires the idle partitions' ``ch_hit_req_ready`` to
fall exactly 5 edges after that edge, which ``partition_reset_unregistered`` fails
(Planted faults). The purpose of the register, one load on the pin in place of about
210, shows only in timing of the top's layout.

The select of C4 is equal to the old decode in every cycle that loads a slot. A push
takes a metadata beat exactly when ``wanted[7]`` is set, and the lane registers hold
``wanted[7]`` and ``wanted[0]`` of the same cycle, while the slots load only on a
push. The select as it stood before commit 162b547 therefore changes no output in any
cycle. The bench at the partition level passed with it, run once by hand on a copy of
the project. Its effect is the fan-out of the select, which only slack of a new
partition layout shows, and a fault would have to rebuild the partition to GDS inside
the faults check. That was not tried, because this pass runs no physical design.

C1 and C2 change only the top's SDC files, and the sign-off checks that read them need
the top's database linked with the partition's views, so their faults are judged on the
layout in the build folder, which the faults check copies with the project. The
exceptions of C2 are read only when the netlist holds scan flops (``SDFH``), which the
floorplan stage puts in, so the synthesized netlist would read the fixed and the
reverted files alike.

* ``c1_test_modes_asynchronous`` makes ``crossings.sdc`` time ``clk`` and ``hclk`` as
  asynchronous in every mode again, and must fail ``slack:setup/shift/SS``. On
  top-route-10 (``signoff run signoff/sayama_rpe.toml --only faults -j 4``) it did:
  setup/shift/SS read -604.5 ps from ``scan_in[7]`` into ``u_ahb_regs.hrdata[11]/SI``,
  whose ``scan_in`` keeps the reference register's clock arrival in shift and then
  misses the 1 ns crossing bound into ``hclk``'s chain, where the fixed constraints read
  +561.7 ps (top-route-2, without C1: -722.1 ps).
* ``c2_scan_hops_unbounded`` undoes C2 whole: the ``scan_in`` ports keep the reference
  register in the 1 GHz modes, the setup false paths on the ``scan_in`` ports and on the
  partitions' ``scan_in`` pins cover every clock again (as before the fix, not only
  ``clk``), and the two hops lose their ``set_max_delay`` bounds. Its first version kept
  the false paths narrowed to ``clk``, so that the crossing bounds of
  ``constraints/sayama_rpe/crossings.sdc`` still bounded both hops, and ``constrained``
  passed all 40 items with it on top-route-10: the patch, not the check, was at fault.
  With the patch as it now stands, ``signoff run signoff/sayama_rpe.toml --only
  constrained`` on a patched copy of the tree, on top-route-11's layout, failed 3 of 40
  items (1,562 s): crossings/func, bist and tap, "clk to hclk: no bound on the paths to
  u_ahb_regs.hrdata[11]$_SDFFE_PP0P_/SI; hclk to clk: no bound on the paths to
  g_part[3].u_part/scan_in[12]". The faults group of a whole run applies the same patch.

Planted faults
--------------

Every fix that lies in the RTL, other than C4 (above), and every controller rule that
the bench's controller and channel models keep, has a patch under ``tests/faults``
that removes it by the smallest change. The first line of each patch says what it
breaks. The patches are ``[[fault]]`` entries of ``signoff/rpe_partition.toml`` for
the partition's RTL, and of ``signoff/sayama_rpe.toml`` for the top's RTL and the
bench's models. The sign-off check ``faults`` plants each one in a copy of the project
and requires the named bench run to fail. ``tap_sync_reset`` is judged instead by the
four-state reset run of ``make xsim``, which ``tests/faults/xsim_rtl.sh`` runs on the
RTL and which must report unknown control outputs.

The results are from ``signoff run signoff/rpe_partition.toml --only faults -j 4 --out
build/signoff_faults_rpe_partition`` (13 of 13 caught, 551 s) and the same run of
``signoff/sayama_rpe.toml`` into ``build/signoff_faults_sayama_rpe`` (10 of 10 caught,
463 s), with the bench of this pass. The two constraint faults of C1 and C2 came later and are
judged on the top's layout (above). With no fault planted, ``make function`` passes at
both levels (bench 16 of 16 items at the partition and 17 of 17 at the top), and so does
``make coverage``. The last column quotes the first error of the failing run.

.. list-table::
   :header-rows: 1
   :widths: 18 6 30 10 36

   * - Fault
     - Row
     - Change
     - Fails
     - First error
   * - ``delivered_ignored``
     - R1
     - ``rpe_job_ctrl`` takes every completion as delivered
     - ``delivered``
     - hit accepted at 1009: MISS: the page is current
   * - ``generation_ignored``
     - R3
     - the cache lookup compares the tag alone
     - ``generation``
     - page read without the metadata read that a cache miss needs
   * - ``dispatch_during_bist``
     - R4
     - the queues pop while BISTCTL is set
     - ``bist_jobs``
     - 28 channel request cycles from jobs started while BIST was busy
   * - ``tap_sync_reset``
     - R6
     - the TAP's controller, IR and update flops are cleared by ``trst_n`` only on a
       ``tck`` edge
     - ``xsim_rtl.sh``
     - control outputs unknown in 236 cycles, first in cycle 204 (``job_ready``)
   * - ``job_ready_before_reload``
     - R7
     - ``job_ready`` no longer waits for the configuration
     - ``resets``
     - a metadata read from base 0 (address 0c0), not the page or its metadata
   * - ``fabric_no_readback``
     - R7
     - a fabric reset alone does not read the configuration back from the core
     - ``resets``
     - META_BASE7 read across a later core reset: OKAY 00000000, expected 00001d2a
   * - ``dispatch_stop_bistctl_only``
     - R8
     - the job port and dispatch follow BISTCTL alone, not the sequencer's busy flag
     - ``bist_jobs``
     - 1,371 cycles with ``job_ready`` high while BIST was busy after a TAP reset
   * - ``cache_kept_in_bist``
     - R8
     - BIST leaves the cache's valid bits set
     - ``bist_jobs``
     - page 0 read without the metadata read that a cache miss needs
   * - ``size_error_off``
     - R9
     - a size above 64 is taken as valid
     - ``sizes``
     - channel 6 request with no repack in flight
   * - ``totals_12_bits``
     - R9
     - page totals of 12 bits
     - ``sizes``
     - page 18 beat 12 after the job is zero
   * - ``hit_gap_removed``
     - R12
     - ``ch_hit_req_ready`` rises as soon as a hit has made its last buffer read
     - ``hits``
     - hit accepted 3 cycles after a MISS hit, at least 4 expected
   * - ``fill_open_at_hit``
     - R12
     - ``ch_rd_ready`` stays high at the edge that accepts a hit
     - ``hits``
     - DATA with the bytes of one row missing
   * - ``rule3_off``
     - S1
     - the controller model sends the job before its in-place write is accepted
     - ``ordering``
     - page 3 line 9 at the end differs from the controller's newest value
   * - ``fence_ignored``
     - S2
     - the page write does not wait for the fence
     - ``ordering``
     - page write before the fence was accepted
   * - ``fence_ignored_one_channel``
     - S2
     - partition 1 takes its fence as accepted at once
     - ``ordering``
     - channel 1 fence changed before it was accepted
   * - ``fence_unheld_one_channel``
     - S2
     - channel 1's controller model answers the fence with reads of the page waiting
     - ``ordering``
     - controller read of beat 0880 returned the repacked bytes, and channel 1 did
       not hold the fence past the fill
   * - ``rule5_off``
     - S3
     - the channel model keeps the engine's read beats and write across ``rst_n``
     - ``resets``
     - read accepted while 95 beats of the previous read are owed
   * - ``page_before_meta``
     - S4
     - on a metadata miss the page read follows the first metadata beat
     - ``ordering``
     - page read before both metadata beats arrived
   * - ``page_before_meta_workload``
     - S4
     - the same patch
     - ``workload``
     - 0 of 32 jobs completed after 15,000 cycles
   * - ``rule4_off``
     - S5
     - the controller model reads the resized line of a sent job from memory
     - ``hits``
     - memory read after MISS returns 41 bytes, not the newest value of 38
   * - ``reset_async_assert``
     - S6
     - the assertion of ``rst_n`` passes the synchronizer without waiting for
       ``clk``
     - ``resets``
     - ``job_ready`` fell 1 edge after the edge that sampled a one-edge ``rst_n``,
       expected 3
   * - ``handoff_not_retry``
     - S7
     - no RETRY between the hand-off of a completion and its delivered pulse
     - ``delivered``
     - DATA: the completion was already handed to the top
   * - ``partition_reset_unregistered``
     - C5
     - the partition's logic takes ``rst_n`` from the pin, without the reset register
     - ``resets``
     - channel 0 ``ch_hit_req_ready`` fell 4 edges after the edge that sampled a
       one-edge ``rst_n`` low, expected 5
   * - ``c1_test_modes_asynchronous``
     - C1
     - ``clk`` and ``hclk`` timed as asynchronous in shift and capture
     - ``slack``
     - setup/shift/SS: -0.60446 ns, ``scan_in[7]`` to ``u_ahb_regs.hrdata[11]/SI``
   * - ``c2_scan_hops_unbounded``
     - C2
     - ``scan_in`` ports timed from the reference register in the 1 GHz modes, and the
       two hops that change clock left without a bound
     - ``constrained``
     - crossings/func, bist and tap: "clk to hclk: no bound on the paths to
       u_ahb_regs.hrdata[11]$_SDFFE_PP0P_/SI; hclk to clk: no bound on the paths to
       g_part[3].u_part/scan_in[12]" (``--only constrained`` on a patched copy, top-route-11's
       layout; the patch's first version, which kept the false paths on ``clk`` only, was
       not caught in top-route-10's whole run)

Four of these faults passed the bench as it first stood, and the runs were changed
until they failed.

* ``dispatch_during_bist``. ``bist_jobs`` counted the queued jobs when it started the
  TAP sequence, about 600 cycles before BISTCTL was set, and by then every queued job
  had been dispatched. The controller model now holds back the completions until
  BISTCTL is set, so that six channels still have a job waiting in the top's queue
  behind the one in their partition.
* ``cache_kept_in_bist``. BIST leaves its March and walking patterns in the metadata
  store, and no job of the run matched them, so a valid bit left set changed nothing.
  The run now sends page 0x40 of channel 2 first and ends with a job for page 0 with
  generation 0 on that channel. Both use cache index 0, which holds zeros after BIST.
* ``reset_async_assert``. The top registers the synchronized ``rst_n`` twice before any
  flop uses it, so an assertion that skips the synchronizer only moved the reset two
  edges earlier, and the run's one-edge resets dropped the same hits. The run now
  requires the idle ``job_ready`` to fall exactly 3 edges after the edge that samples a
  one-edge ``rst_n``.
* ``partition_reset_unregistered``. Without the partition's reset register the
  partitions take the reset one edge earlier, and the run's one-edge resets still ended
  the same hits, so the bench passed with the patch (``signoff run
  signoff/rpe_partition.toml --only bench`` on a copy of the project, 16 of 16 items).
  The run now also requires the idle partitions' ``ch_hit_req_ready`` to
  fall exactly 5 edges after that edge.

The constraint half of S6, that the synchronizer's output is timed with no exception,
has no fault. An exception planted on that path keeps the rules of the checks
``exceptions`` and ``constrained``, and would show only in ``record``, as one more
exception and more excepted endpoints than ``runs/signoff.csv`` holds. That needs a
whole timing run of the top's layout, which was not made for this table.

The three repairs made after the layouts of partition-route-11 and top-route-12 have
faults of their own in ``signoff/sayama_rpe.toml``. Each was seen to fail its run on a
patched copy of the tree, outside sign-off's faults group, which has not yet applied
them in a whole run.

.. list-table::
   :header-rows: 1

   * - Fault
     - Breaks
     - Run
     - First error
   * - ``bist_idle_hit_busy``
     - ``bist_idle`` waits for the hit port again
     - ``bist`` then ``bist_hits``
     - BIST's done 4,369 cycles after the stalled jobs were delivered
   * - ``request_with_word``
     - the request flag rises with the word
     - ``ahb`` then ``ahb_reset``
     - 8 of 16 ``META_BASE`` writes cut by ``hresetn`` read 0
   * - ``request_word_reset``
     - ``hrst_n`` clears the request word
     - ``make check-handshake``
     - 21 accesses with a word that the fabric never sent
   * - ``generation_reuse``
     - the controller model's fresh pack may write the generation of the page's last
       completion
     - ``generation`` then ``generation_wrap``
     - the job hits the stale entry, and 42 beats and the metadata are wrong

The ordering run
~~~~~~~~~~~~~~~~

The two fence channels of ``ordering`` hold their first job while hits on them draw
MISS, and the controller model delays each memory read that follows a MISS by 2,500
cycles. Their hits now ask only for lines of the held page that have bytes in memory,
other than the resized line and the line written in place, so every MISS becomes a
read. The run waits for three such reads on each channel and requires the fence to be
held past the fill on both channels. Before, the hits were drawn at random, and the
held jobs were released once both channels had three MISS answers. When one channel
took long to get its three, the reads of the other were all accepted before its fill
ended, and the run passed on the strength of one channel. The figures below are from
runs made by hand with ``+seed=N +verilator+seed+N``.

.. list-table::
   :header-rows: 1

   * - Run
     - Reads executed, channel 0
     - Reads executed, channel 1
     - Fence accepted after the last fill beat, channel 0 (cycles)
     - Fence accepted after the last fill beat, channel 1 (cycles)
   * - before, seeds 1 to 40
     - 69 to 97
     - 1 to 28
     - 2,130 to 2,205
     - -298 to 2,198, and before the fill ended on seeds 1, 29 and 39
   * - now, seeds 1 to 16
     - 159 to 175
     - 81
     - 2,148 to 2,214
     - 2,165 to 2,229

``fence_unheld_one_channel`` breaks the controller's side of the fence on channel 1
alone. The run then reports the reads that return repacked bytes and that channel 1
did not hold the fence past the fill. The run before this change also catches it on
seeds 1, 2, 29 and 39, through reads of channel 1 that were executed after its page
write. The runs ``hits`` and ``ordering`` pass without faults on seeds 1 to 16.

Seeds 1 to 6 of all twelve runs were tried as well. ``sizes`` fails on seeds 4 and 5
with a SIZE_ERROR that takes 309 and 314 cycles against the bench's bound of 32, and the
bench before this change fails there in the same way. Channel 7 of that scenario has
ten jobs, and its full queue holds the head of the top's two-entry job buffer, so that
the next job waits there behind it: in a run on the repaired RTL that printed the
buffer's count and head channel, the buffer held two entries with a channel 7 job at
its head for about 300 cycles while the SIZE_ERROR job of channel 1 waited. The bound
does not allow for that wait, and the run is left as it is.

Protocol models
---------------

The Murphi models check the ordering cases on one channel and one partition. The
message model has two pages of three lines of at most two units and a budget of two
jobs. The pipeline model has a page of three rows and the hit pipeline at full length.
They leave out the cases below, which the bench carries on full 4 KB pages of 64 lines
and all eight channels.

.. list-table::
   :header-rows: 1

   * - Left out of the models
     - Bench runs
     - Faults
   * - core reset, and the channel's part in it (controller rule 5)
     - ``resets``, ``ordering``
     - ``rule5_off``, ``reset_async_assert``, ``job_ready_before_reload``
   * - BIST
     - ``bist``, ``bist_break``, ``bist_jobs``
     - ``dispatch_during_bist``, ``dispatch_stop_bistctl_only``,
       ``cache_kept_in_bist``
   * - size errors
     - ``sizes``
     - ``size_error_off``
   * - pages, lines, sizes and job counts larger than modelled
     - every run, ``sizes`` for slots of 64 bytes and totals of 4,096
     - ``totals_12_bits``

Each counterexample of ``model/murphi/results.rst`` has a bench run, and each run fails
with the fix off.

.. list-table::
   :header-rows: 1

   * - Fix switched off in the model
     - Bench run
     - Fault
     - The run's report
   * - delivered pulse (both models)
     - ``delivered``
     - ``delivered_ignored``
     - MISS while the page is current, before the completion is delivered
   * - read fence
     - ``ordering``
     - ``fence_ignored``
     - page write before the fence was accepted
   * - controller rule 3
     - ``ordering``
     - ``rule3_off``
     - an in-place write lost by the drain, as in the 4-thread run of that variant
   * - controller rule 4
     - ``hits``
     - ``rule4_off``
     - memory read is not the newest value
   * - metadata before page
     - ``workload``
     - ``page_before_meta_workload``
     - no job completes, the bench's form of the deadlock
   * - generation compare
     - ``generation``
     - ``generation_ignored``
     - a cache hit on a stale entry, and the page repacked with its sizes
   * - RETRY after the hand-off
     - ``delivered``
     - ``handoff_not_retry``
     - DATA after the completion was handed to the top
   * - hit ready gap
     - ``hits``
     - ``hit_gap_removed``
     - a hit accepted 3 cycles after a MISS hit

The bench's rule 3 case is an in-place write. The model's shortest trace for rule 3
packs a page afresh instead, which the bench does not do while a job is open.

Surviving mutants
-----------------

The mutants of both levels were drawn and run with ``make mutants-rpe_partition`` and
``make mutants-sayama_rpe`` (``SIGNOFF_FLAGS='-j 4'``) on the RTL with the changes of C4
and C5, before and after the two bench changes for rows C1 to C9 (the ``tap`` run's
BIST with one broken macro, and the partition reset latency in ``resets``). The draw
depends on the RTL alone, so both runs drew the same mutants. The partition's run
before the changes was made on a copy of the project at commit c8930ac.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
     - Survivors after
   * - ``rpe_partition``
     - all
     - 29 of 30
     - 29 of 30
     - 19
   * - ``rpe_partition``
     - control
     - 19 of 20
     - 19 of 20
     - 92
   * - ``sayama_rpe``
     - all
     - 28 of 30
     - 29 of 30
     - 15
   * - ``sayama_rpe``
     - control
     - 18 of 20
     - 18 of 20
     - 93, 110

Mutant 14 of the top (``rpe_partition.sv:95``) holds ``bist_fail`` of partition 4 at 0.
It changes an output, and no run saw it, because ``bist_break`` breaks macros in all
eight partitions and the any-fail bits of BISTCTL and ``STATUS`` are the OR of the
partitions' fail outputs. The ``tap`` run now ends with a BIST in which one data bit of
a metadata macro of partition 4 is broken and nothing else
(``+break_macro=g_part[4].u_part.u_meta_bank1.u_macro +break_data=200``), and requires
both any-fail bits to be set. With the mutant the run reads the any-fail bit of
BISTCTL as 0 and ``STATUS`` as ``00000a00``. The same mutant in another partition would
pass the run, and the draw has none.

Mutant 98 of the top inverts bit 3 of ``fence_timer`` in partition 7, which raises that
partition's fence later than the RTL does. In an earlier pass no check saw it. The
monitors now require the fence to rise no later than 15 cycles after the job's
first request or 2 cycles after its page read was accepted, whichever is later, which
is when the 17 cycles since the page became current and the page read request both
allow it, and in this draw run ``workload`` is the first to fail on it. Sign-off's
proof did not show the other survivors equivalent, but they change no output of the
design, for the reasons below. The changes of C4 and C5 lie outside the logic that
these reasons rest on.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Level, number
     - Mutant
     - Why no run can see it
   * - ``rpe_partition`` 19
     - ``rpe_mover.sv:93``, ``arm`` stuck at 0 in the logic of ``emit_valid``
     - ``arm`` is the prefix sums' done pulse. It comes before the first page beat can
       be taken, because ``ch_rd_ready`` waits for the offsets, and long after the
       previous job's last step, so ``emit_valid`` is already 0 whenever ``arm`` is 1.
   * - ``rpe_partition`` 92
     - ``rpe_sram_128x64.sv:107``, ``bist_op == BIST_WRITE`` stuck at 1, so that every
       BIST read also writes
     - The write stores the byte that the read of the same command expects, and the
       macro model returns the old word on every enabled cycle. A word that reads right
       already holds that byte, and once a read has failed the macro's fail bit is
       set and stays, so no fault that the macro models inject is hidden. Outside BIST
       the collar does not own the macro.
   * - ``sayama_rpe`` 15
     - ``sayama_rpe.sv:593``, ``bist_valid_q`` stuck at 1
     - The collars act only on element codes 0 to 7 and own their macro only while
       ``bist_sel`` is set, which rises 4 cycles before the first element. The code is
       then 0 with step 0 after a reset, so the extra commands write zeros to word 0,
       which the first element writes again. After the last element the code stays at
       8, which no collar decodes.
   * - ``sayama_rpe`` 93
     - ``rpe_job_queue.sv:287``, ``done_load[2]`` stuck at 1, so that the completion
       register of channel 2 loads in every cycle
     - The partition sets its completion outputs when it accepts a job and holds them
       until it accepts the next. It accepts none before its delivered pulse, which
       follows the acceptance of the completion at the port, long after the arbiter
       has copied the register.
   * - ``sayama_rpe`` 110
     - ``rpe_ahb_regs.sv:132``, ``!reload_needed`` inverted in the idle return of
       ``reload_index_q`` to 0
     - The inverted branch is never taken, since ``reload_clear`` or
       ``reload_launch`` takes every cycle with ``fabric_ready`` and ``reload_needed``.
       The index then stays away from 0 only after a core reset has cut a sequence
       between two transfers. The next sequence either clears the file and starts at
       0, or pushes all eight registers from where the index stopped and wraps round,
       and the core ends with the same configuration.

