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

The last column names the test or run that covers the case. It records no result.
Bench runs are runs of ``sayama_rpe_tb``, and the Murphi models are run by
``make model``.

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
       the finished page)
   * - R2
     - high
     - Two jobs for one page are queued back to back. The second one's fill reads the
       page before the controller has written the first one's resized line, and its
       drain writes zeros over that line.
     - Controller rules 1 and 2: no job for a page until the previous completion has
       been received and the resized line's write accepted, and the channel keeps
       the order of requests to one address.
     - ``rpe_protocol.m``, bench run ``ordering`` (the controller model obeys and
       asserts the rule)
   * - R3
     - high
     - The controller packs a freed page afresh and writes new sizes to memory. The
       cache still holds the old entry, and a later job repacks with stale sizes.
     - The job carries the page's generation, and an entry with another generation
       is a miss. The engine writes and returns generation plus one.
     - bench run ``generation`` (metadata rewritten in the memory model, then a job
       for that page)
   * - R4
     - medium
     - BIST waits for idle partitions but the queues keep dispatching. A queued job
       reaches a partition with BIST's first command and drains March data to memory
       as its page.
     - BISTCTL also stops dispatch. BIST starts only with dispatch stopped, every
       partition idle and no completion undelivered.
     - bench run ``bist_jobs`` (BIST started with jobs queued)
   * - R5
     - medium
     - The workload keeps jobs queued. A page time counted from acceptance on
       ``job_*`` reads about 2,000 cycles although no page takes more than about
       400.
     - The page time runs from the cycle a job leaves its queue, and the queue wait is
       reported beside it.
     - bench run ``workload`` (figure ``page_cycles``)
   * - R6
     - high
     - TAP flops with a synchronous reset need ``tck`` edges. At power-up with
       ``tck`` stopped, ``test_mode`` and the BIST start are X, the reset bypass
       selects on X, and ``job_ready`` and the state machines load X.
     - The TAP's controller, IR, SEGSEL, TESTCTL and BISTCTL flops are cleared
       directly by ``trst_n``. The fix is in the RTL.
     - a four-state Icarus simulation with ``tck`` held still through reset, which
       does not exist yet
   * - R7
     - high
     - ``META_BASE`` is written and the core alone is reset. The first job fetches
       metadata from base 0 and writes through over another page's metadata. A
       fabric reset alone splits the two copies the other way.
     - After a reset of one side alone, that side reloads the configuration from the
       other before it takes traffic, and ``job_ready`` stays low until the core's
       reload is done.
     - bench run ``resets`` (each reset alone in mid-traffic, then an access in the
       first cycle after), bench run ``ahb``
   * - R8
     - high
     - ``trst_n`` pulses during BIST. BISTCTL clears, the job port reopens while BIST
       still holds the macros, and a job repacks with BIST data from the metadata
       store.
     - The port and dispatch reopen only when BISTCTL is clear and the sequencer's
       busy flag on ``clk`` has fallen, after the valid bits have been cleared.
     - bench run ``bist_jobs`` (TAP reset during BIST while jobs wait)
   * - R9
     - medium
     - With 64 slots of at most 64 bytes the total never exceeds 4096, so an overflow
       check cannot fire, while a size of 65 to 127 passes and later breaks hits and
       the merge window.
     - A size above 64 completes at once with SIZE_ERROR and no channel request.
       Totals are 13 bits.
     - bench run ``sizes`` (sizes 0, 64 and 65 to 127, lines 0 and 63 resized)
   * - R10
     - high
     - A 50 um column for the top's logic between the partition columns is a channel
       over the 12 um limit. With 12 um there and the logic in it, the die is
       1.63:1 instead of 1.4:1.
     - Every channel is at most 12 um. The top's logic sits in two 23 um strips at
       the die edges, and the partitions' ports face the outer edge.
     - ``scripts/check_floorplan.py`` in CI (channel widths, aspect, pin edges)
   * - R11
     - high
     - With VDD and VSS bumps alternating at 50 um, one rail's bumps are 71 um apart,
       and the macros alone load a partition at 1.3 W/mm\ :sup:`2`. Scaled from a
       reference design of the kit, the top's drop is about 2.1%, over a 1.6% share, while the
       partition needs little of its 0.8%.
     - The 2.4% at the load is shared 0.5% partition and 1.9% top. Each bump is given
       to sign-off as the source points under its pad, and the M8 and M9 straps are
       sized for the top's share.
     - an early IR-drop run on the placed top with the real bump map, which does not
       exist yet, and ``signoff`` IR at both levels
   * - R12
     - high
     - Two hits one cycle apart to a 64-byte slot at old offset 40. The first holds A
       for three cycles, the fill takes the next, and the second answers 9 cycles
       after its acceptance. A beat already in the fill register costs one more.
     - ``ch_hit_req_ready`` stays low while an accepted hit holds A and for one cycle
       after. ``ch_rd_ready`` falls at the edge that accepts the hit, and the fill
       register holds the beat in flight.
     - bench run ``hits`` (back-to-back hits, each asserted within 8 cycles),
       ``rpe_pipeline.m``
   * - R13
     - medium
     - The page read was issued after a metadata miss, so the channel latency counted
       twice (339 + 2L, over 450 beyond L = 55).
     - The page read moved to job acceptance. S4 has since put it back behind the
       metadata on a miss, and the miss case again counts L twice (Specification,
       Cycle budget).
     - bench run ``workload`` with metadata misses (figure ``page_cycles``)
   * - S1
     - high
     - The controller writes another line of a page while the page is being repacked.
       The drain rewrites the whole page from B and the write is lost.
     - Controller rule 3: writes to the page and its metadata are accepted before the
       job, and later ones wait for the completion.
     - ``rpe_protocol.m`` (counterexample with the rule off), bench run ``ordering``
       (the controller model obeys the rule)
   * - S2
     - high
     - A hit gets MISS just before the page becomes current, and the controller's
       memory read for it is accepted after the engine's page write. It returns
       repacked bytes for the old layout.
     - The read fence (``ch_fence_*``). The page write waits until the controller has
       had every read of the page accepted.
     - ``rpe_protocol.m``, bench run ``ordering``
   * - S3
     - high
     - The core is reset while a read is outstanding. The channel still returns the
       old job's beats, and the next job takes them as its metadata.
     - Controller rule 5: the channel drops the engine's outstanding read beats and
       ends its unfinished write before ``rst_n`` is released.
     - bench runs ``resets`` and ``ordering``, with a channel model that ``rst_n``
       does not reset
   * - S4
     - high
     - On a metadata miss with both reads outstanding, the channel returns the page
       first. The fill holds the page beat with ``ch_rd_ready`` low until the offsets
       are ready, the offsets need the metadata behind it, and the partition hangs.
     - The page read is requested only after both metadata beats have arrived. The
       miss case costs L + 2 more cycles (Specification, Cycle budget).
     - bench run ``ordering`` (random read return latency), ``rpe_protocol.m``,
       ``rpe_pipeline.m``
   * - S5
     - high
     - The controller reads the resized line during the repack and gets MISS, or DATA
       after the completion. Memory and A hold stale bytes or zeros for that line.
     - Controller rule 4: from sending the job until its write of the resized line is
       accepted, the controller serves that line from its own write data, whatever
       the hit port returns.
     - ``rpe_protocol.m``, bench runs ``hits`` and ``delivered``
   * - S6
     - medium
     - ``rst_n`` is asserted asynchronously into flops with a synchronous reset. They
       enter reset in different cycles, and a channel request can be presented for
       one cycle with no job behind it.
     - ``rpe_reset_sync`` synchronizes the assertion as well as the release, with
       flops that have no asynchronous clear, and its output is timed as an ordinary
       single-cycle path.
     - timing sign-off of the reset paths in every mode, bench run ``resets``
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
       every held-completion window)
