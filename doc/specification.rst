Specification
=============

Sayama-RPE is the in-page repacking engine of a server CPU's memory-compression
controller. A 4 KB page holds 64 slots packed from byte 0 in line order, one slot per
line, and each slot holds its line's compressed bytes (0 to 64). When a write
outgrows its slot and the page has no spare room left, the controller sends a job
that names the page, the page's metadata generation, the line and its new size. The
engine reads the page from its DDR5 channel, moves every slot to its new offset,
writes the page and its metadata back and reports completion. The resized slot is
written as zeros, and the controller writes the line's new data once it has the
completion. While a page is being repacked, the controller sends its reads of that
page to the engine's demand-hit port.

Only the resized line L changes size, and that fixes the whole move. Slots before L
keep their offsets. Slot L becomes ``S_new`` zero bytes. Every slot after L moves by
the same ``delta = S_new - S_old``, which lies between -64 and +64 bytes, and the
bytes past the new total are zero.

Each page has 512 bits of metadata in memory (64 sizes and a header with tag, total
and generation). Each partition caches the metadata of 64 pages and writes every
change through to memory before it reports completion, so the cache never holds the
only copy. A cached entry whose generation differs from the job's counts as a miss.
This is how the engine notices a page that the controller has packed afresh, because
the controller writes a new generation with every such page.

Ports, encodings, the channel protocol, the controller rules and the registers are
defined in the Interface document and are referred to here by section.

RTL freeze
----------

The RTL is frozen as of commit ``f1c82ea``. The first pass through layout and
sign-off (runs partition-route-3 and top-route-1) called for two last changes, which
that commit holds: the partition's drain takes ``ch_wr_ready`` into a two-slot write
buffer, so that the input reaches only flops of the output stage (the clock-tree stage
of partition-route-1 missed setup by 26.7 ps at the drain's clock gate, against the
Interface document's rule that every partition input is registered), and the top's
completion ready depends only on each partition's own completion register (top-place-5
missed by 21.0 ps, and flat timing of the placed databases by 83.9 ps, on the path
through the arbiter). The other misses of the first pass are matters of the flow, the
constraints or the floorplan, not of the RTL.

The outlines are fixed with it:

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Aspect
     - Derivation
   * - ``rpe_partition``
     - 160.2 x 123.7 um (2,966 sites by 458 rows)
     - 1.30:1
     - 55% utilization after placement of the frozen RTL (partition-route-4), within
       the 54 +- 3% of the target; 58.2% in its final database with 5,016 hold
       buffers, which the target check fails. The write buffer added 868 cells to
       synthesis
   * - ``sayama_rpe``
     - 378.3 x 541.6 um
     - 1.43:1
     - two 160.2 um partition columns, a 12.0 um channel and two 23.0 um strips;
       four 123.7 um partition rows, three 10.8 um channels and the north and south
       margins

partition-route-4 and top-route-2 are the first layouts of the frozen RTL; the runs
before them are of the RTL as at commit ``acfc5eb``. A later RTL change names the run
report, review finding or failing test that calls for it.

The changes below were made after the freeze. The first two were called for by the
sign-off timing of those layouts, and neither changes the drain's throughput or the
channel protocol. The reset change delays the partition's reset by one cycle. The
handshake change adds two ``hclk`` cycles to every core register access and every
reload step (see Resets).

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The write buffer's data select is registered from the next value of the drain's
       beat counter, one copy per byte lane (see Job flow).
     - The sign-off timing report of partition-route-4 has its worst setup path from
       ``u_fill_drain.write_phase`` to ``slot0_data[140]`` at -308.6 ps at the slow
       corner, with 373 failing endpoints. The select was decoded from the drain state
       and the buffer flags and drove all 512 slot flops. ``write_phase`` is the flop
       that synthesis keeps for the equal flags ``write_phase`` and ``draining``.
   * - ``rst_n`` is registered once at the partition's pin (see Resets).
     - In the sign-off timing of top-route-2 the path from the top's reset copy
       register ``part_rst_n[0]`` to the ``rst_n`` endpoints of ``g_part[2].u_part``
       misses setup by 184.8 ps. The pin fed about 210 reset endpoints directly.
   * - ``bist_idle`` no longer waits for the hit port (see BIST).
     - While it also waited for the hit port, demand hits arriving in most cycles kept
       the partitions from reporting idle for the sequencer's 8 cycles in a row, and
       BIST did not start.
   * - ``rpe_cdc_handshake`` raises its request flag two ``hclk`` edges after it takes
       the request word, and the word registers have no reset (see Units at block
       level).
     - A fabric reset during a write of a core register could pass on data that the
       master drove after ``hresetn`` fell, or clear the word while the core took it,
       and the reload then kept the wrong value.
   * - Interface, Controller rules, rule 6, also bars a fresh pack from writing the
       generation of the page's last completion with status OK.
     - A rule that asks only for a new generation lets 256 fresh packs bring the 8-bit
       generation back to that of a cached entry, and the next job then hits the stale
       entry.

Synthesis of the partition with the first two changes (``make synth-partition``) gave
32,579 cells, against 32,646 for partition-route-4. Its netlist holds the 64 select
flops (``u_fill_drain.g_lane[*].meta_select`` and ``meta_upper``, 32 each) as separate
cells, and ``rst_n`` loads the one flop ``rst_n_q``. With the select change alone,
each of the bench's 12 runs printed the same lines as on the frozen RTL, the page
time (366 cycles) and the workload's end at cycle 2,038 among them.

Levels and units
----------------

The design has two levels. ``rpe_partition`` is a hardened block that is placed eight
times, once per DDR5 channel, with its channel number on the tied input ``part_id``.
``sayama_rpe`` contains the partitions (``g_part[k].u_part``) and the shared logic.
Widths and the sizing parameter ``MOVER_BYTES`` are in ``rpe_pkg``, and no instance
overrides a parameter.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Function
   * - partition
     - ``rpe_job_ctrl``
     - takes one job at a time, sequences lookup, fill and move, fence, drain and
       completion, and owns the macro ports
   * - partition
     - ``rpe_meta_cache``
     - 64 entries, direct mapped on ``page[5:0]``, valid bits in flops, tag and
       generation compare, miss fetch, write-through
   * - partition
     - ``rpe_prefix_sum``
     - old and new slot offsets (64 of 12 bits each) in flops, eight lines a cycle,
       13-bit page total
   * - partition
     - ``rpe_fill_drain``
     - channel requests, fill of the source buffer, drain of the repacked buffer,
       metadata beats, read fence
   * - partition
     - ``rpe_mover``
     - byte-rotate mover with merge window, ``MOVER_BYTES`` wide
   * - partition
     - ``rpe_hit_port``
     - demand-hit port
   * - partition
     - ``rpe_sram_128x64``, ``rpe_sram_64x256``
     - macro wrappers with the BIST collar (input multiplexer, pattern generator,
       compare, sticky fail bit)
   * - partition
     - ``rpe_tap_segment``
     - the partition's TAP data segment (a fail bit for each macro, and done)
   * - top
     - ``rpe_job_queue``
     - job port with skid buffer, eight queues of four jobs, dispatch, completion
       arbiter, delivered pulse to each partition
   * - top
     - ``rpe_ahb_regs``
     - AHB-Lite slave and register file on ``hclk``
   * - top
     - ``rpe_cdc_handshake``
     - four-phase handshake between ``hclk`` and ``clk`` for register writes and
       status reads
   * - top
     - ``rpe_tap``
     - IEEE 1149.1 TAP with IR, BYPASS, IDCODE, SEGSEL, TESTCTL and BISTCTL
   * - top
     - ``rpe_bist_seq``
     - BIST sequencer on ``clk``
   * - both
     - ``rpe_clock_gate``, ``rpe_sync``, ``rpe_reset_sync``
     - wrappers of the ICG cell, the two-flop synchronizer and the reset
       synchronizer

Each partition contains ten macros. The source buffer A is four ``fakeram7_128x64``
(``u_src_bank0`` to ``u_src_bank3``) and the repacked buffer B is four more
(``u_dst_bank0`` to ``u_dst_bank3``). In both, bank ``b`` holds bytes ``8b`` to
``8b+7`` of every 32-byte row, so one access of the four banks is one row and the
128 rows are the page. The metadata store is two ``fakeram7_64x256``
(``u_meta_bank0`` for bits 255:0, ``u_meta_bank1`` for bits 511:256) read together as
one 512-bit entry at index ``page[5:0]``. The macros have no write mask, so every
write is a whole word. The project's behavioural models of the two macros are in
``models/``.

``MOVER_BYTES`` may be 16 to 32 and is planned at 32. The mover is the largest unit,
so the partition's synthesized cell count decides. If a 32-byte mover does not fit
the partition's floorplan at 54% utilization, 16 is used. The mover then paces the
fill at one row every two cycles, and the budget below grows by about 130 cycles
(derived). The 450-cycle page limit applies to a 32-byte mover.

Job flow
--------

A partition accepts a job from its queue at the top when it has no current job and
no undelivered completion. A job with a size above 64 completes at once with
SIZE_ERROR, makes no channel request and never becomes current. Every other job
makes its page current from acceptance until the cycle after ``job_delivered``.

The metadata cache looks up entry ``page[5:0]``. The entry hits when its valid bit is
set and both its tag and its generation equal the job's. A valid entry for a page
holds the generation returned in the page's last completion with status OK, because
the drain writes that entry over whatever a miss installed and a size error leaves
the cache unchanged. A fresh pack never writes that generation (Interface,
Controller rules, rule 6), so the first job after any number of fresh packs misses,
also after 256, when the 8-bit generation may have come round to the cached one.

On a hit the page read (``page << 12``, 128 beats) is requested as soon as the lookup
ends. On a miss the metadata read (``(cfg_meta_base + page) << 6``, 2 beats) is
requested instead, and the page read follows only after both metadata beats have
arrived. The engine therefore never has two reads outstanding. Requesting the page together with the
metadata would let a channel return the page first, and the page's first beat would
then wait in front of the metadata that the fill needs, which hangs the partition.
The installed entry replaces whatever the cache held at that index.

The prefix-sum unit turns the sizes into old and new offsets and the new total in
16 cycles. It keeps ``ch_rd_ready`` low until the offsets are ready. Fill and move
then run in lockstep. Each fill beat is written to row ``r`` of A and handed to the
mover in the same cycle, so the mover never reads A. The mover writes whole rows of
B. A keeps the old page until the job completes, and demand hits read only A.

Before its first page write the partition raises the read fence with the page (see
Interface, Read fence). It raises it once the page read has been requested and 17
cycles have passed since the page became current. The wait is needed because a hit
that was looked up before the page became current may still be answering MISS. A
memory read that the controller issued on such a MISS could otherwise be served after
the page write and return repacked bytes for the old layout. The page write request waits for
``ch_fence_ready``. When the controller answers during the fill, as the bench's
controller model does, the fence costs no cycles.

The drain reads B from row 0 one row a cycle, requests the page write (128 beats) and
then the metadata write (2 beats) with the new sizes, tag, total and generation
``g+1``, and writes the same entry into the metadata cache. The completion is
presented after the last write beat and the metadata write request have both been
accepted.

The write beats leave through a buffer of two slots, whose head slot drives
``ch_wr_data``. A row of B or a metadata beat is pushed only when a slot was free at the
start of the cycle. ``ch_wr_ready`` therefore reaches only the buffer's valid, full and
head flops, and the reads of B and the clock gates of the slots depend on registered
state alone. A row that lands while both slots are taken is read again. While the
channel takes a beat every cycle the buffer holds one beat, and the drain still moves
one row a cycle.

A push takes a metadata beat when bit 7 of the drain's beat counter (``wanted``) is
set, and bit 0 then chooses the beat. The slots' data select is therefore a copy of
those two bits, registered from the counter's next value, and no decode lies between
the select flops and the slots. Each of the 32 byte lanes has its own pair of select
flops, which drive that lane's 16 slot flops and can be placed beside them. A
``keep`` attribute stops synthesis from merging the copies. It stands on each lane's
``always_ff`` block, because ``read_slang`` puts a ``keep`` on a variable on the
wire alone, and the equal flops behind such wires are still merged.

The drain rewrites every byte of the page. A controller write to another line of the
page made during the repack would be lost, which is why the controller's writes to
the page and its metadata must be accepted before the job and later ones wait for the
completion (Interface, Controller rules, rule 3). The resized line's bytes in A and in
memory are stale from the moment the job is sent, which is why the controller serves
that line from its own write data until its write is accepted (rule 4).

Cycle budget
~~~~~~~~~~~~

The page time (bench figure ``page_cycles``) runs from the cycle a job leaves its queue
at the top to the acceptance of its completion on ``job_done_*``, and the workload run
reports the longest queue wait beside it. ``L`` is the channel's read latency from the
acceptance of a request to the first beat in the partition's input register. The
budget assumes no demand hits, a channel that accepts requests and write beats at
once, and a controller that answers the fence and the completion at once. The
figures below are derived, not measured.

.. list-table::
   :header-rows: 1

   * - Step
     - Metadata hit
     - Metadata miss
   * - dispatch from the queue, registered at both ends
     - 3
     - 3
   * - lookup in the metadata cache
     - 4
     - 4
   * - read request
     - 1
     - 1
   * - metadata beats, then the page read request
     - 0
     - L + 2
   * - page read latency to the first beat
     - L
     - L
   * - prefix sums, hidden behind the page read for L of 16 or more
     - 0
     - 0
   * - fill and move, 128 rows (128 to 192)
     - 192
     - 192
   * - drain, 128 rows and 2 metadata beats
     - 131
     - 131
   * - completion to ``job_done_*``
     - 3
     - 3
   * - worst case
     - 334 + L
     - 336 + 2L
   * - at L = 32 (the bench's channel model)
     - 366
     - 400

The miss case sets the bound. It stays within the 450-cycle limit up to L = 57. The
channel latency counts twice on a miss because the page read waits for the
metadata. For L below 16 the prefix sums set the start of the fill, and 16 replaces L
in the rows above.

The fill and move row allows one extra cycle at each of the 64 line boundaries,
which is the cost of a mover that treats each line on its own. The mover is built on
the single ``delta`` instead. It takes one row a cycle and lags the fill by at most
two rows, which brings this row to about 131 cycles. The budget keeps 192 as the
bound until the workload run gives the page time.

Mover and merge window
~~~~~~~~~~~~~~~~~~~~~~

Output row ``r`` of B holds new bytes ``32r`` to ``32r+31``. Bytes below the new
offset of slot L are the source bytes at the same position. Bytes of slot L and
bytes at or above the new total are zero. Every other byte ``x`` is source byte
``x - delta``. One rotation by ``delta mod 32`` and a byte mask therefore build every
output row from at most two source rows.

Because ``|delta|`` is at most 64, output row ``r`` draws from source rows ``r - 2``
to ``r + 2``. The merge window holds the last three source rows. When the line
shrinks, an output row waits for source rows up to two rows ahead, so the output lags
the fill and the last output rows are written after the last fill beat.

Units at block level
--------------------

The partition's units form one pipeline around the two macro columns. Every input is
registered at the pin, and a ready input reaches only the flops that Interface,
Partition ``rpe_partition``, lists for it.

``rpe_job_ctrl``
   Holds the current job (page, generation, line, size, base) and its state: idle,
   lookup, metadata fetch, page fetch and move, fence, drain, completion, and waiting
   for ``job_delivered``. It arbitrates the macro ports, gives A to an accepted hit
   ahead of the fill, and reports ``bist_idle``.

``rpe_meta_cache``
   The lookup takes four cycles from acceptance (request, macro read of both banks,
   capture of the entry, tag and generation compare). The 64 valid bits are flops. A
   fetched entry is installed from the two metadata beats, and the drain writes the
   new entry. The valid bits are cleared while BIST holds the macros, because BIST
   overwrites the entries.

``rpe_prefix_sum``
   Computes the old offsets of eight lines a cycle in 8 cycles and the new offsets in
   another 8. A new offset equals the old one up to line L and the old one plus
   ``delta`` after it. The offsets are 12 bits (at most 63 times 64) and the total 13
   bits (at most 4096).

``rpe_fill_drain``
   Issues the channel requests, registers read beats, writes fill rows into A and
   passes them to the mover, raises the fence, reads B for the drain one row a cycle
   with a one-cycle macro latency, and presents write beats in request order through
   a two-slot write buffer.

``rpe_mover``
   Rotates each fill row by ``delta mod 32``, merges it into the output row by byte
   mask and writes finished rows into B. A hit that holds A stops the fill and the
   mover with it.

``rpe_hit_port``
   See Demand-hit port below.

At the top, ``rpe_job_queue`` takes jobs through a two-entry skid buffer, so
``job_ready`` comes from a register, and writes them into one of eight queues of four
by ``job_channel``. A queue's head is dispatched to its partition over a register in
the strip beside the partition and the partition's input register. Each partition's
completion enters a completion register of its own. The register's ready flop takes
its next state from the register's own flops and the partition's ``job_done_valid``
alone, and the arbiter's grant reaches the register through one more flop, so no path
runs from the arbiter to the ready flop. A granted register therefore clears one cycle after the grant, while the
stage register and the output register still hold the arbiter idle. Completions are
taken round-robin into the ``job_done_*`` output register, and the partition whose
completion the controller accepts gets a one-cycle ``job_delivered`` pulse. The
queue also counts completions and size errors, and closes the job port and stops
dispatch while BIST holds the macros.

``rpe_ahb_regs`` registers each AHB-Lite address phase and answers ``ID`` at once. A
core register access becomes one request of ``rpe_cdc_handshake``, and ``hreadyout``
stays low until the core's acknowledge returns. The handshake is four-phase, with
request and acknowledge each crossing through ``rpe_sync``. The fabric side takes
the request word at the launch and holds it until the next launch, and raises the
request flag two ``hclk`` edges after the launch. The synchronized fabric reset acts
two edges after ``hresetn`` falls, so a reset that began before the word was taken
clears the flag before it rises, and no value that the master drove after
``hresetn`` fell reaches the core. The word registers have no reset, because the core
can still be taking the word when a fabric reset drops the flag. After any fabric
reset the next launch waits for seven low readings of the acknowledge, so the core
takes exactly the word that was sent. A transfer takes 12 ``hclk`` cycles from one
launch to the next: the flag rises at the second edge, the acknowledge is seen at
the seventh, and its fall is seen at the eleventh. The register file on ``hclk`` and
the core each hold a copy of the configuration (the eight ``META_BASE`` values), which
is what lets each side recover from a reset of the other (see Resets).

Demand-hit port
---------------

The port registers the request, looks it up in one cycle, reads A and returns one
response (Interface, Demand-hit port, gives the statuses and the 8-cycle bound). With
the request accepted in cycle ``t`` the stages are these.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - ``t``
     - request accepted and registered, ``ch_rd_ready`` falls at the edge that ends the cycle
   * - ``t+1``
     - lookup of the old offset and size, the current page and the fill's progress,
       which decides the status, and the row of the slot's first byte (row ``k``) sent
       to A
   * - ``t+2``
     - A read of row ``k``
   * - ``t+3``
     - A read of row ``k+1`` for DATA, row ``k`` captured
   * - ``t+4``
     - row ``k+1`` captured, and A read of row ``k+2`` when the second beat needs it
   * - ``t+5``
     - byte align by the old offset ``mod 32`` with bytes past the size cleared, and
       the response register loaded
   * - ``t+6``
     - ``ch_hit_rsp_valid`` with the first beat, and the second beat in ``t+7``

The first beat therefore comes two cycles inside the bound. The count is the input
register (1), the lookup (1), two row reads with the macro's one-cycle latency (3)
and the alignment into the output register (1). A response with a status other than
DATA passes the same stages, so every first beat is presented in cycle ``t+6``.

A hit holds A from ``t+1`` to its last read, in ``t+2`` for a status other than DATA
and in ``t+3`` or ``t+4`` for DATA. The fill writes each page beat into A in the cycle
after its transfer, and ``ch_rd_ready`` is low in the cycles that Interface, Reads,
gives, so a fill write never meets a hit read. ``ch_hit_req_ready`` stays low from
``t+1`` until the cycle after the last A read. The next hit is therefore accepted
after the fill has had A for one cycle, its A reads never wait, and the fill keeps
moving under any stream of hits. The stages are kept between the A column and the mover to hold the lookup, row
select and rotate close to the macros.

A finished job stays current until the controller has accepted its completion, so
the port never answers MISS for a page whose completion the controller has not yet
received. While the completion waits at the partition's ``job_done_*`` a hit still
returns the old layout from A, and RESIZED for the resized line. Once the top has
taken the completion, every hit to the page is answered RETRY until the delivered
pulse ends the job. By then the controller may hold the completion, have written a
line of the page in place and sent the next job for it, and neither the old slot
nor RESIZED would be true.

Protocol models
---------------

The ordering of hits, RETRY, MISS, the read fence, the page rewrite, the completion
and the delivered pulse is a memory ordering protocol, so it is model-checked in
Murphi. ``make model`` runs the models with Rumur.

.. list-table::
   :header-rows: 1

   * - Model
     - Contents
   * - ``model/murphi/rpe_protocol.m``
     - messages between controller, top queue, partition and channel, at two pages and
       three lines, with each fix (delivered pulse, read fence, rules 3 and 4,
       metadata before the page, generation) as a switch that is turned off in turn
       to show its counterexample
   * - ``model/murphi/rpe_pipeline.m``
     - the partition's hit port, fill, mover stall, fence and drain cycle by cycle,
       with the stalls and bypasses of this document and no others

They check that the controller never uses bytes of the wrong layout, that a read
returns the latest accepted write, that requests to one address keep their order, and
that no state deadlocks. The protocol model found the hand-off case above: without
RETRY after the hand-off, a controller write in place followed by the next job's hit
returned the old slot. ``model/murphi/results.rst`` records the state counts, the
counterexample of each fix turned off, and what the models leave out.

Clocks, resets and modes
------------------------

In the function, BIST and TAP modes the three clocks are asynchronous to each other.
In shift and capture the tester drives ``clk`` and ``hclk`` from one 100 MHz source,
in phase at the pins, so there the two are one synchronous pair with the same period
and edges. ``tck`` is asynchronous to both in every mode.

.. list-table::
   :header-rows: 1

   * - Clock
     - Function, BIST and TAP modes
     - Shift and capture
     - Domain
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - partitions, job queue, BIST sequencer, core side of the handshake
   * - ``hclk``
     - 500 MHz
     - 100 MHz
     - AHB-Lite slave and register file, top only
   * - ``tck``
     - 50 MHz
     - 50 MHz
     - TAP and the partitions' segments

.. list-table::
   :header-rows: 1

   * - Crossing
     - Signals
     - Method
   * - ``hclk`` and ``clk``
     - register writes, status reads
     - ``rpe_cdc_handshake``
   * - ``tck`` to ``clk``
     - BIST start
     - ``rpe_sync`` in ``rpe_bist_seq``
   * - ``clk`` to ``tck``
     - BIST busy, done and any fail
     - ``rpe_sync`` in ``rpe_tap``
   * - ``clk`` to ``tck``
     - fail bits and done of a partition
     - ``rpe_tap_segment``, read only after done, when the bits are static
   * - ``tck`` to ``clk`` and ``hclk``
     - ``test_mode``
     - static, changed only while both resets are asserted

The constraints bound every path between ``clk`` and ``tck`` to one core period
(1 ns) with no hold check, and likewise every path between ``clk`` and ``hclk`` in the
function, BIST and TAP modes. In shift and capture the paths between ``clk`` and
``hclk`` are timed as paths of one clock, with setup and hold checks.

Clock gates are ``rpe_clock_gate`` instances, mapped to ``ICGx1_ASAP7_75t_R`` with
``SE`` driven by ``scan_en``.

Resets
~~~~~~

Each domain has its own reset. ``rst_n`` and ``hresetn`` pass through
``rpe_reset_sync``, which is built from two flops without asynchronous clear, so
both the assertion and the release are synchronized. An unsynchronized assertion
could reach the synchronous-reset flops in different cycles, and a request could then
be presented for one cycle with no job behind it. The synchronizer's output is
timed as an ordinary single-cycle path, with no exception. Every flop behind it uses
a synchronous reset, because ASAP7 has no scan flop with an asynchronous reset. The
top pipelines the synchronized ``rst_n`` to each partition over registers in the
strips, so a partition's ``rst_n`` input is already synchronous. The partition
registers it once more at the pin, so that the pin loads one flop. A partition's
flops therefore take the reset at the fifth ``clk`` edge after the edge at which the
synchronizer first samples ``rst_n`` low, two edges after the top's core registers,
and the release reaches them with the same delay. ``test_mode`` bypasses the
synchronizers so that the tester drives the resets directly.

The TAP is not scanned. Its controller, IR, SEGSEL, TESTCTL and BISTCTL flops are
``DFFASRHQNx1`` cells cleared directly by ``trst_n``, as IEEE 1149.1 requires of TRST.
``test_mode`` and the BIST start are therefore 0 from the first assertion of
``trst_n``, with or without ``tck`` edges.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_n``
     - Clears the partitions, the queues, the BIST sequencer and the core's copy of
       the configuration. Queued and running jobs are dropped without completion, the
       cache's valid bits and every sticky BIST fail bit are cleared, and a BIST run
       is abandoned. A BISTCTL start bit still set when the core leaves reset starts
       BIST again. ``job_ready`` stays low until the core has reloaded its
       configuration from the register file. The hit port opens when the partition
       leaves reset and answers MISS until a job is current. The AHB slave answers
       ERROR to core registers while the core is in reset. The channel
       drops the engine's outstanding read beats and ends its unfinished write
       (Interface, Controller rules, rule 5), so the next job cannot take an old
       job's beats as its metadata. A page in its drain is left partly written.
   * - ``hresetn``
     - Clears the AHB slave, the register file and the fabric side of the handshake.
       The slave reloads the register file from the core's copy before it answers its
       first transfer to a core register. The handshake recovers because the fabric
       side waits for seven low readings of the acknowledge before its first launch. A
       write of a core register that the reset interrupts either takes effect or does
       not (Units at block level). Jobs continue.
   * - ``trst_n``
     - Puts the TAP in Test-Logic-Reset with IDCODE in the IR, and clears SEGSEL,
       ``test_mode`` and BISTCTL. Test-Logic-Reset reached through ``tms`` clears them
       too, at the falling edge of ``tck``. A running BIST finishes and its results stay
       readable. The job port and dispatch reopen only after the sequencer's busy
       flag has fallen.

After a reset of one domain alone, that domain's copy of the configuration is
reloaded from the other's, eight registers through the handshake at 12 ``hclk``
cycles each (Units at block level). A reset of both domains returns the
configuration to its reset values, and so does a reset of the other domain alone
that begins before the reload has ended, because the one full copy is then lost.

.. list-table::
   :header-rows: 1

   * - First reset
     - The reload ends
     - Derivation
   * - ``rst_n``
     - when ``STATUS`` bit 11 is set again, about 187 ``clk`` cycles after the release
     - the first write launched about 10 ns after the release (synchronizer, the core's
       reset register, three low readings of the request, the crossing of the armed
       flag), 7 more writes 24 ns apart, and the bit set about 9 ns after the last
       launch
   * - ``hresetn``
     - about 102 ``hclk`` cycles after the release, before the slave's first answer to
       a core register
     - 2 edges of synchronizer, 7 low readings of the acknowledge, the first read
       launched at the next edge, 7 more reads 12 cycles apart, and the last answer
       taken 8 cycles after its launch

Modes
~~~~~

The sign-off modes have the same names at both levels. ``tck`` runs at 50 MHz in
every mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``, ``hclk``
     - Held values
   * - ``func``
     - 1 GHz, 500 MHz
     - ``scan_en`` 0, ``test_mode`` 0, ``bist_sel`` 0
   * - ``bist``
     - 1 GHz, 500 MHz
     - ``bist_sel`` 1, ``scan_en`` 0, ``test_mode`` 0
   * - ``shift``
     - 100 MHz, 100 MHz
     - ``scan_en`` 1, ``test_mode`` 1
   * - ``capture``
     - 100 MHz, 100 MHz
     - ``scan_en`` 0, ``test_mode`` 1
   * - ``tap``
     - 1 GHz, 500 MHz
     - ``scan_en`` 0, with ``test_mode``, the BIST start, ``bist_sel`` and the
       segment controls free

The partition has no ``hclk``. At the top ``test_mode`` and ``bist_sel`` are held at
the outputs of ``rpe_tap`` and ``rpe_bist_seq``.

Test
----

Scan
~~~~

Scan covers every flop on ``clk`` and ``hclk``. Scan flops (``SDFHx1`` and its
drive strengths) replace the flops after synthesis, and every clock gate's ``SE`` pin
is ``scan_en``. The flops on ``tck`` are left out, because the TAP sets ``test_mode``
and must keep its state through scan. ``scan_en`` is a port and ``test_mode`` is the
TESTCTL bit of the TAP.

Each partition has 16 chains and the top 8. At each level the longest chain is
within 2% of the shortest, and chains are ordered by placement. Every chain ends in
a ``DLLx1`` lockup latch on its last flop's clock, and a chain that changes clock tree
inside a level gets another at the change. The latch is open while its clock is low,
so the next chain, on another tree, has half a shift cycle of hold margin.

The tester shifts and captures at 100 MHz. It drives ``clk`` and ``hclk`` from one
source in phase at the pins and holds ``tck`` still. A hop between the two trees
therefore has half the 10 ns period for setup and half for hold, which covers the
difference between the trees' insertion delays. In capture both clocks pulse on the
same edge, so a functional path between ``clk`` and ``hclk`` has one 10 ns cycle and
needs its hold check like any other. The tester drives ``scan_in`` and samples
``scan_out`` with the 500 ps external delay of every top port, counted from the
registers' mean clock arrival, so 9.5 ns of the period remain inside the block.

At the top, scan channel ``t`` (0 to 7) runs from ``scan_in[t]`` through top chain
``t`` and then chains ``2t`` and ``2t+1`` of partitions 3, 2, 1, 0, 4, 5, 6 and 7 to
``scan_out[t]``. The eight channels are therefore equal in length. The order follows
the floorplan from the south edge up the west column and down the east column.

BIST
~~~~

BIST tests all 80 macros at once at speed. It is started by the BISTCTL start bit.
The sequencer closes the job port and stops dispatch, waits until every partition
reports ``bist_idle``, sets ``bist_sel``, clears the sticky fail bits and broadcasts
one command a cycle (valid, element, operation, step, polarity) through two register
stages to every collar. Demand hits do not delay the start. With no job current a hit
is answered MISS with zero data, and ``bist_sel`` gives every macro port to BIST, so
such a hit needs no protection from it. A collar maps the step to its own address,
and a step past its depth is idle. A read compares the macro's data in the next cycle
and sets the sticky fail bit on a mismatch.

The algorithm is March C- with solid data (polarity 0 writes zeros, polarity 1 ones)
followed by the walking-one and walking-zero address sequence with LFSR data of the
Interconnection BIST slides, section Proposed BIST Algorithm. That sequence is
written in full and then read back, so a faulty address pin or decoder shows as an
overwritten location.

.. list-table::
   :header-rows: 1

   * - ``bist_elem``
     - Operations at each step
     - Address of step ``s`` in a macro of depth ``D``
   * - 0
     - write 0
     - ``s``
   * - 1
     - read 0, write 1
     - ``s``
   * - 2
     - read 1, write 0
     - ``s``
   * - 3
     - read 0, write 1
     - ``D - 1 - s``
   * - 4
     - read 1, write 0
     - ``D - 1 - s``
   * - 5
     - read 0
     - ``s``
   * - 6
     - write LFSR data
     - walking address ``s``
   * - 7
     - read LFSR data
     - walking address ``s``

Codes 8 to 15 are not used. Elements 0 to 5 run 128 steps and elements 6 and 7 run 16.
For an address of ``n`` bits (7 for A and B, 6 for the metadata macros), walking step
0 is address 0, steps 1 to ``n`` are ``1 << (s - 1)``, step ``n + 1`` is all ones, and
steps ``n + 2`` to ``2n + 1`` are all ones with bit ``s - n - 2`` cleared. Later steps
are idle. The LFSR is 9 bits (``x^9 + x^5 + 1``), loaded with 1 at step 0 of elements 6
and 7 and advanced at each step that addresses the macro. Its bits 8 to 1 are
repeated across the word, so the read element expects the data that the write
element wrote at the same address.

The broadcast carries 1,280 March operations and 32 walking operations, one a
cycle. With the start synchronizer, the idle wait, the setup of the collars and the
drain of the last compares, BIST takes about 1,350 cycles of ``clk`` (derived from
the sequencer's stage counts). The TAP sequences to start it, poll it and read the
segments back take about 170 cycles of ``tck``, so the whole test is about 5,000 core
cycles (estimate), against the limit of 40,000. At the end the sequencer releases
``bist_sel`` and then sets ``bist_done``, with the any-fail flag already settled.
``bist_done`` stays set until the next start or a core reset.
While BIST held the macros the valid bits of every metadata cache were cleared. The
job port and dispatch reopen when BISTCTL's start bit is clear and the sequencer's
busy flag has fallen, so a TAP reset during BIST cannot let a job reach macros that
BIST still holds. Queued jobs then run.

The macro models can break one named macro's data bit or address pin from a plusarg,
and bridge or couple bits in a list of macros. The bench's ``bist_break`` run breaks
macros in all eight partitions and checks each fail bit. The ``tap`` run breaks one data
bit of a metadata macro in partition 4 alone, which must set the any-fail bits of
BISTCTL and ``STATUS`` by itself, because with failures in several partitions their OR
cannot show a partition whose ``bist_fail`` never rises.

TAP
~~~

The TAP has a 4-bit IR and the instructions and data registers of Interface, TAP.
``tdo`` changes on the falling edge of ``tck``. The segment-select register updates
on the falling edge of ``tck`` after Update-DR, half a ``tck`` cycle after the update,
as the IEEE P1838 die wrapper register slides require in section Safe Operation, so
a segment never switches in or out while data is moving. In SEGDATA the selected
segments are in series and an unselected partition passes ``tap_tdi`` to ``tap_tdo``
without a flop. With none selected a 1-bit bypass stands in. A segment captures fail
bits and done from ``clk``, and they are read only after done has risen, when they
are static.

Floorplan
---------

Partition
~~~~~~~~~

The partition's size follows from its cells and macros at 54% utilization, counting
both over the core, and an aspect of 1.3:1. All figures are derived.

.. list-table::
   :header-rows: 1

   * - Item
     - Area or size
     - Derivation
   * - standard cells
     - 3,360 um\ :sup:`2`
     - 24,000 cells of about 0.14 um\ :sup:`2` (estimate)
   * - A and B macros
     - 2,889 um\ :sup:`2`
     - 8 of 16.72 x 21.6 um
   * - metadata macros
     - 3,112 um\ :sup:`2`
     - 2 of 33.25 x 46.8 um
   * - core
     - 150 x 115.5 um
     - 9,361 um\ :sup:`2` at 54% is 17,335 um\ :sup:`2`, at 1.3:1
   * - die
     - 154 x 119.5 um
     - core and a 2 um margin on each side, 1.29:1

Synthesis gave more cells than the estimate: 33,638 at the first synthesis and 31,412
after placement of the current RTL (runs partition-place-1 and partition-place-3),
with 4,876 flops. In the 154 x 119 um outline that is 58.4% after placement. The
outline is therefore 160.2 x 123.7 um (2,966 sites by 458 rows, 1.30:1), which brings
the same cells back to about 54%, and the top follows from it: 378 x 542 um, 1.43:1.
These sizes are fixed at RTL freeze (section RTL freeze).

``MOVER_BYTES`` moves the count little. At 16 the partition synthesizes to 31,536
cells, 6% fewer, but the workload's page time rises to 486 cycles (run mover-width), over the 450 of
the specification. A width of 24 does not divide the 32-byte row, which the mover
does not support, and the testbench fails with it. ``MOVER_BYTES`` stays at 32.

The master has every port on its west edge, which faces the die edge at the top.
The west edge holds 1,060 pins. On the horizontal layers M4 (48 nm pitch) and M6
(64 nm pitch) the 119.5 um edge has about 4,300 tracks, so the pins use one track in
four. Partitions 4 to 7 are placed mirrored (``MY``), so their ports face east.

The core is arranged in columns from west to east.

.. list-table::
   :header-rows: 1

   * - Column
     - Width
     - Contents
   * - pin logic
     - about 15 um
     - channel registers, fill, drain and hit port registers
   * - A
     - 16.72 um
     - ``u_src_bank0`` to ``3`` stacked, 86.4 um high, ``MY`` (pins east)
   * - logic
     - about 55 um
     - mover, offsets, hit pipeline, prefix sums, job control, keep-out
   * - B
     - 16.72 um
     - ``u_dst_bank0`` to ``3`` stacked, 86.4 um high, ``R0`` (pins west)
   * - metadata logic
     - about 12 um
     - metadata cache registers and compare
   * - metadata
     - 33.25 um
     - ``u_meta_bank0`` and ``1`` stacked, 93.6 um high, ``R0`` (pins west)

The macros have all their pins on one edge, so A faces east and B and the metadata
macros face west, each toward its logic. The fill crosses A on M5 and M6, and the
drain returns over the mover on M5 and M6 to the west edge. The cells take about 30%
of the area left between the macros, which leaves room for the mover's byte lanes.

The 15 x 15 um keep-out for the droop detector sits in the north half of the logic
column beside the mover, with its lower-left corner at (68.04, 67.77) um in the
master's coordinates, 14 um west of B's pin edge and 6 um north of the core's centre
line, so its centre is about 14 um from the partition's centre. It is a hard
placement blockage with routing blocked on M1 to M4. The power grid runs through it
unbroken, rails included. The mover's byte lanes, the scan chains and the BIST wiring
route around it.

Top
~~~

Partitions 0 to 3 form the west column, north to south, and 4 to 7 the east column.
The channel between the columns is 12 um wide and those between partition rows
10.8 um, a multiple of the 2.16 um macro grid. The top's own logic sits in two strips of 23 um between the die edges and
the partition columns. Each strip contains the queues and bus registers of its four
partitions beside their ports, and their channel pins cross it. The west strip also
contains the job port and the AHB-Lite slave and register file at its north end, and
the TAP, the BIST sequencer and the reset synchronizers at its south end.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - width
     - 378.3 um
     - 23 + 160.2 + 12 + 160.2 + 23
   * - height
     - 541.6 um
     - 6.5 + 4 x 123.7 + 3 x 10.8 + 8.1
   * - aspect
     - 1.43:1
     - 541.6 / 378.3
   * - top logic
     - about 1,960 um\ :sup:`2`
     - 14,000 cells of about 0.14 um\ :sup:`2` (estimate)

The strip width is set by the aspect and not by the top's cells, which fill less than
a tenth of the strips. With the top's logic between the columns instead, the die
would be 320 um wide and 1.63:1.

Buses between the strips run along the 4 um north and south margins and through the
three channels between partition rows. M7 is vertical and M8 and M9 carry power, so
these east-west buses use M4 and M6, of which a 12 um channel has about 430 tracks.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``ch0_*`` to ``ch3_*``
   * - east
     - ``ch4_*`` to ``ch7_*``
   * - north
     - job and completion streams, ``hclk``, ``hresetn``, AHB-Lite
   * - south
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, scan ports, ``clk``, ``rst_n``

Pins are placed by query beside the logic that they feed. Partitions route on M1 to
M6 and have their supply pins on M6 straps. The top routes signals on M1 to M7, and
its M8 and M9 mesh feeds the partitions' M6 pins.

Power and IR drop
-----------------

The supply comes from a bump array at 50 um pitch with VDD and VSS bumps alternating,
so the bumps of one rail are about 71 um apart. The die holds about 70 bump sites, 35
for each rail. Sign-off takes each bump as the source points under its pad.

The static drop limit is 3% at 1.25 times the heavier load. Static drop scales with
current, so this is 2.4% at the load itself. The drops of the two levels add, and
2.4% is shared as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.7 V
   * - partition, from its M6 pins to its cells
     - 0.5%
     - 3.5 mV
   * - top, from the bumps to the partitions' pins
     - 1.9%
     - 13.3 mV

The top takes the larger share because it carries every partition's current over
71 um between same-rail bumps, while a partition feeds its cells from M6 straps over
short distances. The macros alone load a partition with 24 mW (eight macros at 2 mW
and two at 4 mW, estimates) over 0.0184 mm\ :sup:`2`, which is 1.3 W/mm\ :sup:`2`, and
the die with 192 mW, about 274 mA at 0.7 V or 7.8 mA for each VDD bump (derived). The
logic's share comes from the workload run. The M8 and M9 straps are sized for the
top's share by an early drop run on the placed top with the real bump map (Early drop
of the top, below).

The heavier load is whichever of the workload run (every engine repacking) and the
BIST run (every macro active) gives more power, and the power of the other is recorded
beside it.

Bump map
~~~~~~~~

The top is fed from 70 bumps at 50 um pitch, seven columns by ten rows, with VDD and
VSS alternating along both rows and columns and VDD at the south-west corner. The M9
straps stand in VSS and VDD pairs at 6.25 um pitch, and the M8 straps likewise, so the
array is aligned to the grid. Each column is centred on a pair of M9 straps (x = 38.83 um
plus multiples of 50 um) and each row on a pair of M8 straps (y = 45.08 um plus
multiples of 50 um). The offsets are chosen so that every bump's 50 um cell lies on
the die and the array is as close to the die centre as the grid allows.

Each bump has a 20 um square pad on M9 and feeds its rail along the rail's M9 straps
whose centre lines run under the pad: three straps, 6.25 um apart, and on each eleven
source points 2 um apart over the pad's height. A single point per bump concentrates the
bump's current in one 2 um square of a 2 um strap, and sign-off, which gives M8 and M9
the resistance of M7 (0.401 ohm per square) since the kit has none for them, then read
3.31% of drop on VDD and 3.47% on VSS in top-route-5; the pads' points on that run's
grid (one strap under each pad) gave 2.40% and 2.86% (an IR-only sign-off run on
top-route-5). ``scripts/bumps.py`` reads the die and the straps from the top's floorplan
database and writes ``signoff/sayama_rpe.bumps.toml`` with ``power.sources`` for both
rails (35 bumps and 1,155 points each), for the top's sign-off configuration to include.
``make bumps`` rewrites it after any change of the outline or the M8 and M9 straps.

A partition needs no sources of its own. Its supply pins are the M6 straps, and
sign-off feeds a hardened block over its pins on their highest layer. At the top, the
M7 straps reach those pins through the partition macro grid's M6 to M7 vias every
10.8 um along each strap.

Power workloads
~~~~~~~~~~~~~~~

Sign-off takes power from the run that ``[power] workload`` names, or from the run
named ``workload`` when the key is absent, over an optional window (``from_ns`` and
``to_ns``). At the top each partition copy counts with the power of the partition's
own sign-off run, so both levels must name the same run. Both loads are computed on
the final netlists:

#. ``signoff run signoff/rpe_partition.toml --only power``, then the same for
   ``sayama_rpe``, give the workload figures.
#. A variant configuration for each level includes the level's configuration and adds
   ``[power] workload = "test=bist"``. Run with ``--only power`` and ``--out`` to a
   folder of its own, it gives the BIST figures. The top's variant also sets
   ``macro_mw.rpe_partition`` to the partition's BIST figure, because by default the
   top takes the partition's power from the partition's main run.
#. The heavier of the two becomes ``[power] workload`` in both configurations, and
   the other figure is recorded beside it.

The BIST run spends most of its time in TAP traffic, and BIST itself takes 1,520 of
its 8,102 cycles. A fair comparison therefore needs a window over the BIST alone,
which needs the bench to print the BIST's start and end times as figures. The
workload run likewise includes its reset and configuration.

The fakeram Liberty has power tables of its own. ``macro_mw`` adds to them, so
setting ``macro_mw`` to the 2 mW and 4 mW of the macro figures would count the macros
twice. The estimates below use the macro figures in place of the Liberty's.

Sign-off's power check stops at extraction on a database that is not routed, but its
gate-level run records the activity of every pin. That activity, with placement
parasitics at the typical corner, gives these estimates for one partition (the
``early-ir`` partition step).

.. list-table::
   :header-rows: 1

   * - Run and database
     - Logic (mW)
     - Macros by the Liberty (mW)
     - Partition with the macro figures (mW)
   * - ``test=workload``, placed
     - 3.31
     - 28.19
     - 27.3
   * - ``test=bist``, placed
     - 2.09
     - 28.20
     - 26.1
   * - ``test=workload``, after the clock tree
     - 5.73
     - 28.19
     - 29.7
   * - every net at 0.2 transitions a cycle, placed
     - 16.89
     - 28.57
     - 40.9

Each run was taken whole (2,038 cycles for the workload, 7,942 for BIST, before the
bench replayed the TAP sequence files, which made the BIST run 8,102 cycles). The clock
tree adds 2.4 mW to the workload's logic. Over whole runs the workload is the heavier
load.

Early drop of the top
~~~~~~~~~~~~~~~~~~~~~

``make early-ir`` (``scripts/early_ir.tcl``) loads the placed top with the partition's
abstract and feeds each rail at the bump points of ``signoff/sayama_rpe.bumps.toml``
only. M8 and M9 get 0.401 ohm a square, the figure that sign-off uses for these
layers. Each partition draws the power of the partition step above, and the top's own
cells draw their power at 0.2 transitions a cycle (8.8 mW, placed, without a clock
tree). The drop is read at the partitions' pins and at the top's cells, and is judged
against the top's share of 1.9% at the load itself.

The M8 and M9 resistance is then scaled to stand in for straps of another width or
pitch, since the mesh resistance follows pitch over width. The scaling leaves out the
extra vias that a denser grid brings, so the drop it gives is, if anything, too high.
The worst rail is shown (VDD in every case).

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps
     - Pitch over width
     - Workload after the clock tree, 247 mW
     - Every net at 0.2, placed, 336 mW
   * - 1.6 um at 25 um (as built)
     - 15.6
     - 2.64%
     - 3.63%
   * - 1.6 um at 12.5 um
     - 7.8
     - 1.88%
     - 2.58%
   * - 2.0 um at 12.5 um
     - 6.25
     - 1.69%
     - 2.33%
   * - 2.0 um at 6.25 um
     - 3.1
     - 1.27%
     - 1.74%

The figures come from ``make early-ir`` on the placed top, with ``FLAT_ACTIVITY`` set
to the workload run's activity file on the partition after its clock tree, or to 0.2 on
the placed partition. The grid as built misses the share by 39% at the workload's
load. With the M8 and M9 resistance scaled to 5% at the 336 mW load, the drop is still
1.19%, which is the part taken by M7 and the partition grid.

M8 and M9 are therefore 2.0 um wide, the layers' maximum width, at 6.25 um pitch for
each rail. Straps wider than 1 um need 1.0 um of spacing on M8 and M9 over a parallel
run of 1.8 um by the technology LEF. The early figures above took the partitions at
their placed estimate. Sign-off counts each partition with the 58.25 mW of its own run
(478 mW in all for top-route-5), and with 12.5 um straps it read 2.40% and 2.86%, over
the share, which set the pitch to 6.25 um.

Timing budgets
--------------

Uncertainty is 30 ps for setup and 8 ps for hold in every mode. The top's port
budgets are the specification's limits, given as the external delay at the pin.

.. list-table::
   :header-rows: 1

   * - Top ports
     - Input and output delay
     - Clock
   * - ``ch<k>_*``
     - 400 ps
     - ``clk``
   * - ``job_*``
     - 500 ps
     - ``clk``
   * - AHB-Lite
     - 900 ps
     - ``hclk`` (2 ns)
   * - ``tms``, ``tdi``, ``tdo``
     - 10 ns
     - ``tck``

The partition's budgets are derived from these. The minimum delay is 0 for every
port. All the component delays are estimates from the ASAP7 RVT Liberty at the slow
corner.

A partition's channel pins reach the die edge across the 23 um strip, and with the
offset along the edge the wire is 23 to 30 um. A ``BUFx2`` driving 30 um of M4
(about 6 fF) takes about 45 ps, and the wire itself about 2 ps, so the strip costs
about 50 ps. The strip adds this to the delay outside the partition, so the
partition's ``ch_*`` budget is the top's 400 ps plus 50 ps. The partition then keeps
the 600 ps that the top has inside, less the strip.

The partition's other ``clk`` ports connect to registers of the top in the strip
beside it. A bus that serves every partition (the BIST broadcast and its return,
``rst_n``) has a copy of its last top register beside each partition. A path between
such a register and a partition register has a full cycle, of which the partition
gets 700 ps and the top keeps 300 ps.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Delay at the pin
     - Derivation
   * - ``ch_*`` inputs and outputs
     - 450 ps
     - top's 400 ps plus the strip's 50 ps
   * - ``job_valid``, ``job_page``, ``job_gen``, ``job_line``, ``job_size``,
       ``job_done_ready``, ``job_delivered``, ``cfg_meta_base``, ``bist_*`` inputs,
       ``rst_n``
     - 300 ps input
     - top register's clock-to-output 100 ps, buffer and wire over strip and channel
       50 ps, clock skew between the levels 60 ps, reserve 90 ps
   * - ``job_ready``, ``job_done_*``, ``bist_idle``, ``bist_fail``
     - 300 ps output
     - buffer and wire 50 ps, top register's setup 30 ps, clock skew 60 ps, reserve
       160 ps
   * - ``tap_sel``, ``tap_capture``, ``tap_shift``, ``tap_tdi``, ``test_mode``,
       ``tap_tdo``
     - 9 ns, on ``tck``
     - the segment's bypass from ``tap_tdi`` to ``tap_tdo`` keeps 2 ns of the 20 ns
       period; at the top the chain starts at a register, so eight bypasses and the
       wiring across the die share the half period up to the falling-edge ``tdo`` flop
   * - ``scan_in``, ``scan_out``
     - 300 ps
     - as the other ``clk`` ports, far inside the 10 ns shift period
   * - ``scan_en``, ``part_id``
     - none
     - static in each mode

The clock-to-output figure is that of ``DFFHQNx1`` with about 5 fF of load, and the
setup figure that of the same flop with slow input slew. The clock skew allowance
covers the difference between the top's clock tree and the insertion delay of a
partition's own tree.

The scan ports carry data only in shift. In func, bist and tap, which hold ``scan_en``
at 0, the top's constraints drop the setup checks of the scan hops on ``clk`` from the
top's ``scan_in`` ports, to its ``scan_out`` ports and into the partitions' ``scan_in``
pins, and keep the hold checks. The partition's lockup latches at its chain ends
launch on the falling edge, so these are half-cycle paths at 1 GHz. The item
``scan/isolated`` of ``scripts/check_scan.py`` is their proof on each level's
database: every ``scan_in`` port or partition ``scan_in`` pin reaches only the ``SI``
pin of its chain's first flop, whose ``SE`` is on ``scan_en``, and each ``scan_out``
net feeds its port alone. The partition's own constraints still time ``scan_out``
against the 300 ps budget in those modes.

A scan hop that changes clock keeps the crossing's bound of one core period instead,
because a false path would override it. In top-route-2 there are two: ``scan_in[7]``
into a first flop on ``hclk``, and the lockup latch that ends top chain 6 on ``hclk``
into chain 12 of partition 3. In these modes the ``scan_in`` ports' input delay counts
from the clock's edge without a reference register, because OpenSTA adds that
register's clock arrival even to a bound that ignores clock latency. Their early
arrival for the hold checks is the registers' mean clock arrival under the early
derate. Shift and capture, where the tester drives these ports, keep the reference
register. The exceptions end at the partitions' ``scan_in`` pins where a partition
is a block. In flat timing, where a partition is a module and its pins are
hierarchical, they name the paths through those pins instead.

Flat timing
~~~~~~~~~~~

Sign-off times the top with the partition's Liberty view, so paths inside the
partitions and the difference between the view and the placed partition are not seen
there. ``make flat-timing`` (``scripts/flat_timing.sh`` and ``scripts/flat_timing.tcl``)
therefore times both levels as one design in one STA session for each mode and corner.
It reads the corner's ASAP7 Liberty (LVT, RVT, SLVT) and the fakeram Liberty, links the
top with ``rpe_partition`` as a module from its netlist, reads the top's SPEF and each
partition copy's SPEF under its instance path, and reads the top's constraints for the
mode with the variables that sign-off gives them. The constraints carry the 5% derate.
The partition's 10% derate on the fakeram macros is added, because the top's
constraints do not see the macros.

The inputs are sign-off's final netlists and extracted SPEF of both levels. Until both
levels have them, the run takes the newest database of each level, writes its netlist,
and estimates its parasitics from placement. Clocks are propagated only when both
levels have a clock tree. The ICG's clock arcs are read without their ``when``
condition, because OpenSTA passes no rising edge through an ICG whose enable is held at
1 by case analysis and would leave the gated registers of shift mode untimed.

A session fails on a missing input, a cell without Liberty, a driver with loads but no
parasitics, and any line of a report that it cannot parse. Negative slack fails
nothing. ``make flat-timing-bad`` shows the run failing on a partition SPEF that is
missing and on one that holds a single net.

Every path through a partition pin is classed by where it starts and ends (top,
port or partition), and the worst path of each class and clock group is reported.

The first run on the placed databases (estimated parasitics, ideal clocks) gave the
figures below, in ps. Failing counts are endpoints with negative slack.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Failing (setup, hold)
     - Worst across the boundary (setup, hold)
   * - func
     - slow
     - -130.1
     - -6800
     - 2.4
     - 89, 0
     - -130.1, 2.4
   * - func
     - fast
     - 229.3
     - 0
     - -5.2
     - 0, 1824
     - 229.3, -4.4
   * - bist
     - slow
     - -130.1
     - -6859
     - 2.4
     - 91, 0
     - -130.1, 2.4
   * - bist
     - fast
     - 229.3
     - 0
     - -5.2
     - 0, 1824
     - 229.3, -4.4
   * - shift
     - slow
     - 625.4
     - 0
     - 2.9
     - 0, 0
     - 5175.4, 2.9
   * - shift
     - fast
     - 798.2
     - 0
     - -5.2
     - 0, 1824
     - 6569.0, -4.4
   * - capture
     - slow
     - 625.4
     - 0
     - 2.4
     - 0, 0
     - 5175.4, 2.4
   * - capture
     - fast
     - 798.2
     - 0
     - -5.2
     - 0, 1824
     - 6569.0, -4.4
   * - tap
     - slow
     - -180.7
     - -7396
     - 2.4
     - 93, 0
     - -180.7, 2.4
   * - tap
     - fast
     - 52.3
     - 0
     - -5.2
     - 0, 1824
     - 52.3, -4.4

The worst failing setup paths cross the boundary. In func and bist the worst runs from
the top's reset register to the partitions' synchronous resets. Synthesis merged the
eight per-partition copies of that register into one, so one flop drives all eight
partitions across the die. The path from a partition's ``job_done_valid`` to the
queue's ``part_done_ready`` misses by 83.9 ps, and the top's side of it takes 850 ps
where the budget leaves 700 ps. In tap mode, where ``bist_sel`` is free, its single
broadcast register drives every partition over one unbuffered net and misses by
180.7 ps. At the fast corner the worst hold miss lies inside a partition, at a
metadata macro's data input, and the worst across the boundary at a channel input.
Neither level had a clock tree or hold repair in this run. Scan chains through the
partitions are not yet stitched at the top, so no shift path crosses the boundary.

On the final netlists (runs partition-route-3 and top-route-1), with each level's own
extraction (``make flat-timing FLAT_SOURCE=flow``), every session stopped before
timing: the annotation check found 136 partly annotated drivers, the tie cells that
the scan stitcher leaves on the old ``scan_out`` nets under the ports' names, which
give each ``scan_out`` port a second driver in the written netlist. Flat timing of the
final layouts therefore waits for that fix.

Implementation
--------------

Both levels run the same Tcl stages after synthesis, each saving a database that the
next one reads. ``make final-partition`` and ``make final-top`` run them, and a stage
runs again only when the content of its scripts, constraints or settings has changed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - synthesis
     - ORFS, ``flow/<level>/config.mk``
     - Yosys at the slow corner with LVT, RVT and SLVT, no ABC, plain adders,
       ``DFFHQx4`` barred so that every flop has a scan twin
   * - floorplan
     - ``floorplan_partition.tcl``, ``floorplan_top.tcl``
     - outline, macros and pins by query, taps, power grid, at the top a copy of each
       broadcast register for each partition, scan flops in place of the plain ones
   * - placement
     - ``place.tcl``, ``scan_stitch.tcl``
     - timing-driven global placement, scan stitching, electrical and setup repair,
       legalization
   * - clock tree
     - ``cts.tcl``, ``scan_restitch.tcl``, ``clock_trunk.tcl``
     - trees of ``clk``, ``hclk`` and ``tck``, at the top a trunk of its own to the
       partitions' ``clk`` pins, port registers brought toward their mean arrival, repair
       of setup and hold
   * - global route
     - ``grt.tcl``
     - port buffers and repeaters, global routing, and repair of slew, setup and hold on
       its parasitics
   * - routing
     - ``route.tcl``
     - detailed routing, bounded in passes by each level's settings
   * - repair after routing
     - ``eco.tcl``, ``port_skew.tcl``, ``slew_swap.tcl``, ``hold_swap.tcl``,
       ``apply_swaps.py``
     - threshold swaps on the extracted routed database, for the port registers' clock
       arrivals at each corner, for slew, for setup, at the top for clock skew, and then
       for hold, with no cell added or moved
   * - insertion after routing (top)
     - ``eco_insert.tcl``, then ``eco.tcl`` again
     - repeaters halfway along wires over the slew limit, larger drivers and repeaters
       on clock nets over the clock slew bound, hold cells where no swap reaches (for
       the function, and for shift and capture on their own constraints), a reroute of
       the nets they touch, and the threshold swaps again on that database
   * - final
     - ``finish.tcl``, ``gds.sh``, ``picture.py``, ``gds_picture.py``
     - fill, the final database, DEF, netlist and extracted parasitics, GDS, pictures
       of the final database and of the GDS
   * - views
     - ``abstract.tcl``, ``pin_order.py``
     - LEF and one Liberty file for each corner, pin orders

Scan insertion
~~~~~~~~~~~~~~

The floorplan stage replaces each ``DFFHQN`` with the ``SDFH`` of the same drive and
threshold, with ``SE`` on ``scan_en``. After global placement ``scan_stitch.tcl``
returns the flops on ``tck`` to plain flops, binds each synchronizer's first stage
to its second so that it feeds nothing else, and cuts the remaining flops into 16
bands (8 at the top) of equal count from south to north. A chain runs east along the
upper half of its band and back west along the lower half, so both of its ends are
near the scan pins, and its flops are ordered by clock tree with a ``DLLx1`` at each
change and at the end. The lockup latches are held against resizing. At the top the
script then threads each channel through the partitions' chains in the order of the
Scan section. ``build/flow/<level>/scan_chains.txt`` lists every chain.

Broadcast register copies
~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis merges equal registers, so the eight copies of ``part_rst_n`` and the BIST
broadcast registers become one flop that drives a pin on every partition across the
die. Before the scan swap, ``clone_broadcast.tcl`` gives every net that a ``clk``
register drives, directly or through one inverter or buffer, and that reaches pins of
more than one partition, a copy of that register (and of the inverter or buffer) for
each further partition, on the same D and clock nets. The first partition on a net
keeps the original, and loads other than partition pins stay on it. The copies then
become scan flops like the others. In the present top this copies 19 registers
(``part_rst_n`` and 18 BIST broadcast bits) seven times each, 133 flops.

Clock trees
~~~~~~~~~~~

The tree is built on M5 wires (``set_wire_rc -clock -layer M5``) with a ``BUFx12``
root and ``BUFx4`` to ``BUFx12`` branches, LVT throughout. The SRAMs are taken off the
clock net while the tree is built. The builder would otherwise give them a separate
macro tree whose arrival differs from the registers' by tens of picoseconds, and hold
repair then fills their inputs with buffers. Each SRAM is then joined to the ungated
leaf buffer of its own clock nearest to it.

At the top the clock tree has two tiers (``clock_trunk.tcl``). The partitions block every
layer that the top routes, so the top's registers lie in the channels between them, and
an H-tree over the whole die ran leaf wires around the partitions: on top-route-6's
global-route parasitics the top's registers spread over 357 ps at the fast corner
(562.4 to 919.4 ps). The registers are therefore grouped by the free cell of the
floorplan that holds them (the core cut at every partition edge), each group gets a
tap buffer at its median point with the builder's own tree under it, inside the cell,
and the builder is given only the taps' nets and the other clocks' roots. A trunk of
SLVT ``BUFx12`` repeaters then runs from the ``clk`` port along the channels' centre
lines (the lanes), with a repeater every 80 um and at each branch. It runs first to a
hub, the lane node furthest from the port from which the furthest target is still
reached within the port's own furthest path (``::trunk_hub_slack_um`` of 0 in
``flow/sayama_rpe/cts_settings.tcl``): the die's centre, 452 um from the port, with the
furthest target 421.7 um beyond it, as the shortest path from the port is 873.9 um
(top-route-10). From the hub it follows the shortest paths to the taps and the
partitions' ``clk`` pins. Every target thus shares the stem to the hub, which is
common clock path between registers under different targets, whose derates the timer's
reconvergence credit takes back (27.9 ps on one chain hop at the fast corner in
top-route-10); the shortest-path tree from the port shared only its root buffer between
the top's registers in the west and the partitions in the east. The channel ports get
no such credit, since a port's budget counts from its reference register's clock
arrival and the timer credits no reconvergence between that and the capture clock. Each target is
delayed at its input until its registers' mean arrival lies within 20 ps of the latest
undelayed target's; for a partition that arrival is its pin's plus the insertion that
the partition's view stage writes beside each view, since the builder does not read
the clock-tree paths of the Liberty views. A partition may be given an intended offset
from that goal (``::trunk_target_skew``), and it is then balanced to the goal plus its
offset within 14 ps either way. top-route-8 took its offsets from top-route-7's port
paths on the flow's extraction; they moved partition 4's inputs from -26.2 to +7.5 ps
there but not at sign-off, partitions 1 to 3 came out later against the routed
reference register rather than earlier, and partition 5's later clock cost hold, so
no partition has an offset now. The constraints are read again after the
balance, because the port budgets and the early arrival of the ``scan_in`` ports count
from the mean arrival. The top is built on the partition's final views, since on its
clock-tree views top-route-5 met setup in the flow at +5.3 ps and missed it by
103.2 ps at sign-off.

After the tree the constraints are read again with ``::clock_tree_built`` set, so that
the port budgets count from the tree's mean arrival.

Repair works at the slow and fast corners in one session, and at the top at the
typical corner too, with ``scan_en`` left free so that the shift paths between chain
elements get their hold buffers. Both levels hold ``scan_en`` at 0 while setup is
repaired, since with it free the repair spent its passes on the
1 GHz budget of the paths from ``scan_en`` to about 3,900 scan enables, which only
shift uses at 10 ns (-2,323 ps in a trial on the partition's clock-tree views). The top
also releases the lockup latches during hold repair, which refused to buffer the net
of a chain's last flop that also drives a partition pin (RSZ-3009); a check after the
repair stops the stage if a latch changed its cell.

Routing and final database
~~~~~~~~~~~~~~~~~~~~~~~~~~

Partitions route on M2 to M6 and the top on M2 to M7, with clock nets on M4 and above.
The global-route stage buffers each switching port beside its pin and puts repeaters on
an output whose driver stands far from it (at the top, the partition outputs wired to
ports; in the partition, ``scan_out[13]``, 208 um from its driver). Global routing runs
up to 30 rounds against congestion, and slew, setup and hold are then repaired on its
parasitics, with the slew aimed 25% under the limit at both levels. The incremental
route after the repair can lengthen the nets that it changed, so the slew repair runs
again while the estimate after it has misses (partition-route-8 kept eight such misses
to sign-off). At the top, hold is repaired here with ``scan_en`` held at 0, because with
it free the worst endpoints were scan enables whose 1 GHz setup budget refuses any
buffer, and top-route-7's repair ended where it began with no buffer added; it is then
repaired again on the shift and capture constraints, read over the function's, for the
paths that only the tester's clocking times. OpenSTA keeps the function's exceptions
when another SDC is read over them, and clocks created again keep theirs, so the
function's hold exceptions that the test modes do not have are taken off first
(``unset_path_exceptions``): those on the reset ports, whose synchronizers the tester
drives on their clocks there, and those between ``clk`` and ``hclk``. The top's own
repair follows (``flow/sayama_rpe/grt_settings.tcl``): the drivers of the ``tck`` tree
whose loads come within a quarter of the slew limit, or 65 ps at a register's clock pin,
are sized up, since the electrical repair leaves clock nets alone, and the chain hops
whose two registers hang under different taps of the two-tier tree are repaired to 50 ps
of hold, the other endpoints being held out of that repair by a hold exception taken off
after it; their clocks share only the trunk, and top-route-8's sign-off read one such
hop at least 47.6 ps below what this stage had left (-37.2 ps against +10.4 ps or more).
At the top the incremental routes after these repairs may end with congestion that the
first route had cleared (``::grt_allow_congestion``; they stopped on GRT-0116 in
top-route-9 and in top-route-10's first run), which detailed routing then resolves.
Detailed routing runs up to the number of passes in ``flow/<level>/route_settings.tcl``.
The stage after it extracts the routed database at each corner and swaps cells to
another threshold only, since a swap keeps every footprint and pin and so every wire:
first the clock cells of port registers more than 35 ps from their mean arrival at any
corner, then the drivers of data nets within 5% of the slew limit (where the swap leaves
hold met), then the cells on setup paths (a cell that the repair sizes up keeps its
footprint and takes the new cell's threshold), and last the data cells on the worst hold
path of each endpoint with less than 10 ps of hold, each to the next slower threshold
where its output keeps the setup margin. The port budgets count from the register that
``at_mean_arrival`` names when the SDC is read, the one nearest the mean arrival of the
clock's registers; sign-off reads the extraction before the SDC, and a session that reads
the SDC first names the register nearest the mean without wire parasitics, 16.0 ps from
the routed mean at the slow corner in top-route-10 (``runs/top-route-11.rst``). So the
final stage at both levels, and the top's repair after routing
(``::eco_sdc_after_parasitics``), read the SDC after the extraction; the partition's
repair, which was closed before this was found, keeps a 20 ps setup margin for it
instead. At the top the repair also releases the kit's hold cells for threshold swaps,
and moves clock arrivals by threshold steps on the clock cells of the worst endpoints'
branches below the trunk's shared buffers, one cell at a time, where a step raises the
least slack over setup and hold at every corner and takes no check's worst slack below
5 ps or below where it stood (``eco_level_swaps`` in ``flow/sayama_rpe/eco_settings.tcl``).
What no swap reaches gets cells in the top's next stage
(``flow/scripts/eco_insert.tcl``): a repeater on each wire whose load the extraction
reads within 10 ps of the slew limit (the global-route estimate read 117 to 314 ps on wires
that the extraction read at 326 to 398 ps), halfway from the driver or, where that lies
over a partition, in the channel beside it where the path through there is at most 1.4
times the direct one, driving the loads nearer to it than to the driver (``repair_design``
is not used there: with no parasitics on the nets whose pins change, it sized on wire load
models and put one buffer 172 um from its load in top-route-11), larger drivers on clock nets over 90% of the 60 ps clock slew
bound and a repeater beside a register clock pin still over 60 ps, and a hold cell in
front of each endpoint still under 5 ps of hold, the one of a list of buffers and hold
cells that leaves the most of the lesser of its hold and setup margins. The same choice
is then made on the shift and capture constraints for the paths that only the tester's
clocking times (the reset ports into their synchronizers, whose hold the function's
reset exception leaves out), where the function's setup at the endpoint has more than
50 ps, counted against the delay that the cell adds. Only the new and
resized cells are placed, the nets they touch lose their wires, and the incremental global
route and detailed routing route them again; that stage reads the ECO stage's extraction
from its file, because a session that extracted before the reroute routed every net
again. The ECO stage then runs again on the rerouted database. The fill cells (``FILLER`` and
``FILLERxp5`` of each threshold, since every implant needs fill of its own flavour)
carry only the rails. The GDS is streamed from the final DEF with the kit's cell
layouts, and at the top with the partition's GDS. The fakeram macros have no layout in
the kit, so their cells are empty in the stream and only their LEF describes them.

Views
~~~~~

Each level's LEF and its Liberty files at the slow, typical and fast corners are
written from its final database and extracted parasitics, each in an OpenROAD session
of its own, because with several corners loaded a view takes the slow corner's
clock-to-output. The views are written with the ports undriven, since
``write_timing_model`` would otherwise count the driving cell of the clock port into
every arc. ``make handoff`` collects the GDS, LEF, Liberty, netlist, SPEF, SDC and
pin order of both levels and the TAP sequences under ``build/handoff``.

Target checks
-------------

The targets that the sign-off command does not measure are held by the project's own
scripts in ``scripts/``. They read the final database of each level
(``build/flow/<level>/6_final.odb``) and the bench output. Each prints one line per
item (``PASS`` or ``FAIL``, the item's name, its figure and its limit) and exits
non-zero on any FAIL. A missing or unreadable input is a FAIL. Another database can be
named with ``--odb``, and the output then states the stage that was read and lists
as ``SKIP`` what that stage cannot show (routing before the route stage).
``make check-targets`` runs every check, and ``make check-targets-bad`` runs each on
the bad inputs in ``tests/cases/targets/`` and requires the expected FAIL lines.

Floorplan, layers and thresholds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``check_floorplan.py`` takes its limits from ``scripts/floorplan_targets.toml``.

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - utilization (cells, taps and macros over the core)
     - 54% within 3 points
     - not judged
   * - aspect of the die
     - 1.3:1 within 0.05
     - 1.4:1 within 0.05
   * - channels between neighbouring partitions
     - none
     - 10 channels, each at most 12 um
   * - macro orientation
     - source buffer ``MY``, repacked buffer and metadata ``R0``
     - partitions 0 to 3 ``R0``, 4 to 7 ``MY``
   * - pin edges
     - every port west
     - ``ch0`` to ``ch3`` west, ``ch4`` to ``ch7`` east, job streams and AHB-Lite
       north, TAP, scan, ``clk`` and ``rst_n`` south
   * - highest layer of a pin or signal wire
     - M6
     - M7
   * - SLVT share of the standard cells
     - at most 32%
     - at most 32%

Fill and decap cells are left out of the utilization. The SLVT share counts the
level's own standard cells, so tap cells (``TAPCELL``), fill (``FILLER``) and decap
(``DECAP``) cells, macros and partitions are not counted, and at the top the
partitions' cells are not included.

The keep-out must be one 15 x 15 um hard placement blockage at least 5 um from the
core's centre, with routing obstructions on M1 to M4. No instance stands in it, fill
included, and no signal wire or via has metal on M1 to M4 inside it. An M1 and an M2
rail runs across it along every row edge, every supply strap that reaches it crosses
it, and every crossing of a vertical strap with a rail of its own net keeps its
whole via stack.

Scan chains
~~~~~~~~~~~

``check_scan.py`` traces each chain from ``scan_in[i]`` through the SI and QN pins of
``SDFH`` flops and the D and Q pins of latches to ``scan_out[i]``, passing buffers and
inverters. A flop's clock tree is the clock port that its clock pin comes from,
through buffers, inverters and clock gates. A partition at the top counts as a tree of
its own. Chain lengths count flops.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - chains
     - 16 in a partition and 8 at the top, each from ``scan_in[i]`` to ``scan_out[i]``
       with no fork, loop or open end
   * - balance
     - the longest chain within 2% of the shortest (at the top, the top's own part)
   * - end
     - every chain, and at the top the top's part of it, ends in a ``DLLx1`` on the
       clock of its last flop
   * - lockup
     - a flop is followed by an element on another clock tree only through a latch
   * - coverage
     - no flop is off a chain, except flops on ``tck``, which the TAP owns
   * - synchronizers
     - a first stage (``u_*sync.meta_q``) is followed by the flop that it feeds, drives
       nothing else, and no chain or chain segment ends on one
   * - scan enable
     - ``SE`` of every chain flop and every clock gate comes from ``scan_en``
   * - isolated
     - every ``scan_in`` port, and at the top every partition ``scan_in`` pin, reaches
       through buffers and inverters only the ``SI`` pin of its chain's first flop,
       whose ``SE`` is on ``scan_en``; each top ``scan_out`` port is driven by a
       partition's ``scan_out``, a lockup latch or a scan flop, and its net feeds the
       port alone (the proof behind the top's false paths on the scan ports)
   * - channel order (top)
     - channel ``t`` runs through the top's part, then chains ``2t`` and ``2t+1`` of
       partitions 3, 2, 1, 0, 4, 5, 6 and 7, with no top flop after the first partition
   * - channel balance (top)
     - the top's part plus the partition chains, counted in the partition's own
       database, within 2% between the longest and shortest channel

Clock arrival
~~~~~~~~~~~~~

``check_clocks.tcl`` reads a level's database, the slow-corner Liberty of the flow
(LVT, RVT and SLVT, the macros, and at the top the partition's slow view) and the
``func`` constraints, with all clocks propagated. Parasitics come from the sign-off
run's slow-corner SPEF under ``build/signoff/<level>/parasitics/`` when it exists, and
otherwise from a fresh global route, which the output states. It measures the
arrival of the rising edge at every register's clock pin for ``clk``, ``tck`` and
``hclk``, from the clock's source edge, and at the clock pins of the macros and
partitions. ``check_clocks.py`` judges the figures.

No limit is stated for the skew or the insertion delay within one level, so the
earliest and latest arrival and the spread of the late arrival are reported with the
word ``REPORT`` and fail only when a clock reaches no register or an arrival cannot be
read. Between the levels, the port budgets of the partition allow 60 ps of clock skew
(Timing budgets). For each partition the check takes the late arrival at its ``clk``
pin plus the mean insertion delay of the partition's own registers, less the mean
arrival at the top registers that drive the partition's inputs, and this must lie
within 60 ps either way. The top's check needs the partition's figures and fails
without them.

Bench figures
~~~~~~~~~~~~~

``check_bench.py`` builds the bench with Verilator as the sign-off command builds it,
with a monitor bound into ``sayama_rpe`` that follows every demand hit at the top's
ports, and runs every run of ``designs/sayama_rpe.json``. The monitor counts from the
edge that accepts a request to the edge that samples its first beat, as the bench
does, and prints ``FIGURE hit_first_beat_max``. Hits open across a reset of ``rst_n``
are dropped.

.. list-table::
   :header-rows: 1

   * - Item
     - Source
     - Limit
   * - ``bench/page_cycles``
     - ``FIGURE page_cycles`` of the workload run
     - at most 450 cycles
   * - ``bench/hit_first_beat``
     - worst ``FIGURE hit_first_beat_max`` over all runs
     - at most 8 cycles

A figure counts only from a run whose verdict is ``BENCH PASS``. A missing figure
line, a run without hits, or a response that matches no open request fails.
