Interface
=========

Sayama-RPE has one core clock ``clk``, the fabric clock ``hclk`` for AHB-Lite and
the test clock ``tck``. Every port below is sampled or launched on the rising edge
of its clock unless the table says otherwise. Valid/ready streams transfer a beat
in each cycle in which both are high. A source holds valid and its payload until
the transfer, and never waits for ready before raising valid.

Widths and encodings
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Width
     - Encoding
   * - channel number
     - 3
     - 0 to 7, one partition and one DDR5 channel each
   * - page number
     - 24
     - the page's byte address in its channel is ``page << 12``
   * - line
     - 6
     - 0 to 63
   * - slot size
     - 7
     - bytes, 0 to 64; a job size of 65 to 127 is an error
   * - generation
     - 8
     - wraps from 255 to 0
   * - channel address
     - 36
     - byte address in the channel, 32-byte aligned for every request
   * - data beat
     - 256
     - byte ``j`` of the beat on bits ``8j+7:8j``; beat ``r`` of a page holds bytes ``32r`` to ``32r+31``

Page and metadata
-----------------

A page holds 64 slots packed from byte 0 in line order. The offset of slot ``i`` is
the sum of the sizes of slots 0 to ``i-1``. The page total is the sum of all 64
sizes (at most 4096, carried in 13 bits). Bytes from the total to byte 4095 are the
spare room.

The metadata of page ``p`` is one 512-bit word at byte address
``(META_BASE + 64 * p) mod 2^36`` of the channel, read and written as two beats
(bits 255:0 first).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``7i+6 : 7i``
     - size of slot ``i``, for ``i`` = 0 to 63
   * - 471 : 448
     - page number (tag)
   * - 484 : 472
     - page total
   * - 487 : 485
     - zero
   * - 495 : 488
     - generation
   * - 511 : 496
     - zero

Repack
------

A job names page ``p``, its generation ``g``, line ``L`` and new size ``S``. With
``S`` at most 64 the engine computes the new sizes (old sizes with slot ``L`` set to
``S``), the new offsets and the new total, and writes the page and its metadata:

* every slot ``i`` other than ``L`` holds its old bytes at its new offset
* slot ``L`` holds ``S`` zero bytes
* the spare room holds zeros
* the metadata holds the new sizes, tag ``p``, the new total and generation ``g+1``

The completion returns generation ``g+1`` and status OK. A job with ``S`` above 64
completes with status SIZE_ERROR and generation ``g``, makes no channel request and
leaves the metadata cache unchanged.

Top level ``sayama_rpe``
------------------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low; assertion and release are synchronized to ``clk``
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 500 MHz
   * - ``hresetn``
     - in
     - 1
     - async
     - fabric reset, active low; synchronized to ``hclk``
   * - ``tck``
     - in
     - 1
     -
     - test clock, 50 MHz
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low; clears the TAP asynchronously
   * - ``tms``, ``tdi``
     - in
     - 1
     - ``tck``
     - IEEE 1149.1 test mode select and data in
   * - ``tdo``
     - out
     - 1
     - ``tck`` fall
     - test data out, changes on the falling edge of ``tck``
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - scan channel inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - scan channel outputs, tied low before scan insertion

Job stream (``clk``)
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``job_valid``
     - in
     - 1
     - a job is presented
   * - ``job_ready``
     - out
     - 1
     - the job port accepts
   * - ``job_channel``
     - in
     - 3
     - channel of the page
   * - ``job_page``
     - in
     - 24
     - page number
   * - ``job_gen``
     - in
     - 8
     - the page's metadata generation
   * - ``job_line``
     - in
     - 6
     - the resized line
   * - ``job_size``
     - in
     - 7
     - the line's new size
   * - ``job_done_valid``
     - out
     - 1
     - a completion is presented
   * - ``job_done_ready``
     - in
     - 1
     - the controller accepts the completion
   * - ``job_done_channel``
     - out
     - 3
     - channel of the completed job
   * - ``job_done_page``
     - out
     - 24
     - page of the completed job
   * - ``job_done_gen``
     - out
     - 8
     - the page's new generation (``g+1``, or ``g`` on SIZE_ERROR)
   * - ``job_done_status``
     - out
     - 2
     - 0 OK, 1 SIZE_ERROR; 2 and 3 are not used

``job_ready`` is low while the core domain is in reset, until the core has reloaded
its configuration from the register file, while BIST holds the macros (BISTCTL set
or the sequencer busy), and while the skid buffer is full. An accepted job waits in
its channel's queue of four and is dispatched when the partition is free. Completions
of the eight partitions are taken in round-robin order.

Channel ``k`` (``clk``), for ``k`` = 0 to 7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's ports ``ch<k>_*`` are partition ``k``'s ports ``ch_*`` of the same
suffix, wired through the top without registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ch<k>_req_valid``
     - out
     - 1
     - a memory request is presented
   * - ``ch<k>_req_ready``
     - in
     - 1
     - the channel accepts the request
   * - ``ch<k>_req_write``
     - out
     - 1
     - 1 for a write, 0 for a read
   * - ``ch<k>_req_addr``
     - out
     - 36
     - byte address, 32-byte aligned
   * - ``ch<k>_req_len``
     - out
     - 7
     - number of 32-byte beats less one
   * - ``ch<k>_rd_valid``
     - in
     - 1
     - a read beat is presented
   * - ``ch<k>_rd_ready``
     - out
     - 1
     - the engine accepts the read beat
   * - ``ch<k>_rd_data``
     - in
     - 256
     - read data
   * - ``ch<k>_wr_valid``
     - out
     - 1
     - a write beat is presented
   * - ``ch<k>_wr_ready``
     - in
     - 1
     - the channel accepts the write beat
   * - ``ch<k>_wr_data``
     - out
     - 256
     - write data
   * - ``ch<k>_fence_valid``
     - out
     - 1
     - the engine asks for the read fence of a page
   * - ``ch<k>_fence_page``
     - out
     - 24
     - page of the fence
   * - ``ch<k>_fence_ready``
     - in
     - 1
     - every memory read of that page that the controller issued has been accepted by the channel
   * - ``ch<k>_hit_req_valid``
     - in
     - 1
     - a demand-hit request is presented
   * - ``ch<k>_hit_req_ready``
     - out
     - 1
     - the hit port accepts
   * - ``ch<k>_hit_req_page``
     - in
     - 24
     - page of the read
   * - ``ch<k>_hit_req_line``
     - in
     - 6
     - line of the read
   * - ``ch<k>_hit_rsp_valid``
     - out
     - 1
     - a response beat; there is no ready, and the controller takes every beat
   * - ``ch<k>_hit_rsp_status``
     - out
     - 2
     - 0 DATA, 1 RETRY, 2 RESIZED, 3 MISS
   * - ``ch<k>_hit_rsp_last``
     - out
     - 1
     - last beat of the response
   * - ``ch<k>_hit_rsp_data``
     - out
     - 256
     - slot bytes from byte 0 of the first beat; zero past the slot's size and in non-DATA beats

AHB-Lite (``hclk``)
~~~~~~~~~~~~~~~~~~~

An AHB-Lite slave with the standard signals ``hsel``, ``haddr[11:0]``,
``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready`` (in),
``hreadyout``, ``hrdata[31:0]`` and ``hresp``. Only 32-bit accesses are accepted.
``hburst`` and ``hprot`` are not used and are not ports. A transfer of another size,
to an unmapped address, or to a core register while the core domain is in reset
gets the two-cycle ERROR response. The core domain counts as in reset if it is when
the slave forwards the transfer to the core, which after ``hresetn`` is about 10
``hclk`` cycles after the release. A core that has left reset by then answers after
the reload. A forwarded transfer also gets ERROR if the core domain enters reset
before it answers.

Partition ``rpe_partition``
---------------------------

The partition has the channel ports ``ch_*`` of the table above without the number.
Every input is registered in the partition. A ready input takes effect in the cycle in
which it arrives, because a transfer takes place in the cycle in which valid and ready
are both high. For a ready input the rule means that the input reaches only the D inputs
of the flops in the table below. It reaches no clock-gate enable, macro pin or output.

.. list-table::
   :header-rows: 1

   * - Ready input
     - Flops that it reaches
   * - ``ch_req_ready``
     - ``ch_req_valid``, ``ch_req_write``, ``ch_req_addr``, ``ch_req_len``, and the
       flags that record the page read request, the page write request and the
       metadata write request as accepted
   * - ``ch_wr_ready``
     - ``ch_wr_valid``, and the full flag and head pointer of the two-slot write buffer
   * - ``ch_fence_ready``
     - ``ch_fence_valid`` and the flag that records the fence as accepted
   * - ``job_done_ready``
     - ``job_done_valid``, ``job_ready``, the job sequencer's state and its flag for a
       completion handed to the top

The partition's other ports:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, synchronous; the top delivers it already synchronized,
       and the partition registers it once, so its logic takes the reset a cycle later
   * - ``part_id``
     - in
     - 3
     - static
     - channel number, tied at the instance
   * - ``cfg_meta_base``
     - in
     - 30
     - ``clk``
     - ``META_BASE >> 6`` of this channel, sampled when a job is accepted
   * - ``job_valid``, ``job_ready``
     - in, out
     - 1
     - ``clk``
     - dispatch from the top's queue
   * - ``job_page``, ``job_gen``, ``job_line``, ``job_size``
     - in
     - 24, 8, 6, 7
     - ``clk``
     - the job, as at the top's job port
   * - ``job_done_valid``, ``job_done_ready``
     - out, in
     - 1
     - ``clk``
     - completion to the top's arbiter
   * - ``job_done_page``, ``job_done_gen``, ``job_done_status``
     - out
     - 24, 8, 2
     - ``clk``
     - the completion, as at the top's port
   * - ``job_delivered``
     - in
     - 1
     - ``clk``
     - one-cycle pulse when the controller has accepted this partition's completion on ``job_done_*``
   * - ``bist_sel``
     - in
     - 1
     - ``clk``
     - BIST holds every macro port of the partition
   * - ``bist_valid``
     - in
     - 1
     - ``clk``
     - a BIST command is broadcast this cycle
   * - ``bist_elem``
     - in
     - 4
     - ``clk``
     - algorithm element (see the specification)
   * - ``bist_op``
     - in
     - 2
     - ``clk``
     - 0 write, 1 read and compare; 2 and 3 are not used
   * - ``bist_step``
     - in
     - 8
     - ``clk``
     - step within the element; a collar maps it to its own address
   * - ``bist_pol``
     - in
     - 1
     - ``clk``
     - data polarity
   * - ``bist_clear``
     - in
     - 1
     - ``clk``
     - clears the sticky fail bits
   * - ``bist_done``
     - in
     - 1
     - ``clk``
     - the sequencer has finished; captured into the TAP segment
   * - ``bist_idle``
     - out
     - 1
     - ``clk``
     - no current job, none starting and no undelivered completion
   * - ``bist_fail``
     - out
     - 1
     - ``clk``
     - OR of the ten sticky fail bits
   * - ``tck``
     - in
     - 1
     -
     - test clock for the TAP segment
   * - ``tap_sel``
     - in
     - 1
     - ``tck``
     - SEGDATA is the instruction and this segment is selected
   * - ``tap_capture``, ``tap_shift``
     - in
     - 1
     - ``tck``
     - the TAP is in Capture-DR or Shift-DR
   * - ``tap_tdi``
     - in
     - 1
     - ``tck``
     - serial input of the segment
   * - ``tap_tdo``
     - out
     - 1
     - ``tck``
     - serial output of the segment
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static in each mode
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - ``clk``
     - scan chains, outputs tied low before scan insertion

Channel protocol
----------------

Reads
~~~~~

A read request of ``len+1`` beats is answered on ``ch_rd_*`` with exactly that many
beats in address order. The engine has at most one read request outstanding, so the
order in which a channel serves requests to different addresses never matters. On
a metadata hit the page read (``len`` 127) is requested once the lookup hits. On
a miss the metadata read (``len`` 1) is requested first and the page read only after
both metadata beats have arrived. The engine holds ``ch_rd_ready`` low until the new
offsets are ready. For a demand hit accepted in cycle ``t`` it is also low in ``t+1``
and ``t+2``, and in ``t+3`` when a DATA response reads a third row. A page beat is
written to the source buffer in the cycle after its transfer, so a beat taken in
``t`` is written before the hit's first read, and a beat taken in the cycle of the
hit's last read (``t+3``, or ``t+4`` with a third row) is written in the next cycle.

Writes
~~~~~~

The drain requests the page write (``len`` 127) and then the metadata write
(``len`` 1), and presents the write beats in request order on ``ch_wr_*``. A beat
may be presented before its request is accepted. The completion is presented after
the last write beat and the metadata write request have both been accepted.

Read fence
~~~~~~~~~~

Before its first page write the engine raises ``ch_fence_valid`` with the page.
The controller raises ``ch_fence_ready`` once every memory read of that page that it
has issued has been accepted by the channel. A read that it sends after a MISS for the
page counts as issued from the cycle in which the MISS arrived. The page write is
requested only after the fence has been accepted. ``ch_fence_valid`` rises at least
16 cycles after the page became current, later than any MISS response for the page
that was looked up before, so the set of reads that the fence covers is closed.

Controller rules
----------------

The controller must keep these rules, and the engine's results are defined only
while it does:

#. It sends no job for a page until it has received the previous job's completion
   for that page and its write of the resized line has been accepted by the channel.
#. The channel executes requests to one address in the order in which it accepts
   them.
#. Every write of the page and of its metadata that the controller issued has been
   accepted by the channel before it sends the job. Its later writes to the page or
   its metadata wait for the completion.
#. From sending a job until the channel accepts its write of the resized line, the
   controller serves reads of that line from its own write data, whatever status the
   hit port returns.
#. When it asserts ``rst_n``, the channel drops the engine's outstanding read beats
   and ends the engine's unfinished write before ``rst_n`` is released. A core
   reset during a drain leaves the page partly written, so the controller resets
   the core domain only when the engine is idle or after a fatal error.
#. It packs a page afresh only with a new generation in the metadata it writes, one
   that also differs from the generation returned in the page's last completion with
   status OK.

Demand-hit port
---------------

The port registers the request and answers with one response. The first beat's
``ch_hit_rsp_valid`` comes at most 8 cycles after the cycle in which the request was
accepted (acceptance in cycle ``t``, first beat by cycle ``t+8``).

.. list-table::
   :header-rows: 1

   * - Status
     - When
     - Beats
   * - DATA
     - the page is the current job, its completion has not been handed to the top, the
       line is not the resized one, and the fill has written the source row that holds
       the slot's last byte; a page beat transferred in the cycle that accepts the hit,
       or earlier, counts as written
     - one beat for a size up to 32, two for 33 to 64; a slot of size 0 gives DATA, one
       beat of zeros, as soon as the offsets are ready
   * - RETRY
     - the page is the current job and its completion has been handed to the top; or
       the line is not the resized one, and the offsets are not ready or the fill has
       not written that row
     - one, data zero
   * - RESIZED
     - the page is the current job, its completion has not been handed to the top, and
       the line is the resized one
     - one, data zero
   * - MISS
     - the page is not the current job
     - one, data zero

A page is current from the cycle its job is accepted by the partition until the
cycle after the partition receives ``job_delivered`` for its completion, which
arrives within 8 cycles of the acceptance on ``job_done_*``. A job with a
size error never makes its page current. A hit is looked up at a single cycle, and
the status reflects the state of that cycle. ``ch_hit_req_ready`` is low in reset,
while an accepted hit holds the source buffer, and for one cycle after. In reset
``ch_hit_rsp_valid``, ``ch_hit_rsp_last`` and ``ch_hit_rsp_status`` are 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - demand hit and fill on the source buffer
     - the hit wins; ``ch_rd_ready`` falls at the edge that accepts the hit and stays
       low for the cycles given in Reads
   * - hit to the resized line
     - RESIZED, whatever the fill has done
   * - hit while the completion waits at the partition's ``job_done_*``
     - as during the job: DATA from the source buffer (old layout), RETRY or RESIZED
   * - hit after the partition has handed its completion to the top, before
       ``job_delivered``
     - RETRY; the controller may already hold the completion, have written the page and
       sent the next job for it, so neither the old slot nor RESIZED is answered
   * - hit in the cycle that ``job_delivered`` arrives
     - RETRY; MISS from the next cycle
   * - two jobs for one page
     - served in order of acceptance; the controller sends the second only after the
       first completes (rule 1)
   * - two jobs for different pages of one channel
     - served in order of acceptance, one at a time
   * - jobs for different channels
     - a job waits in the shared skid buffer behind a job whose channel queue is full;
       completion order between channels is free
   * - job for a page whose metadata the controller rewrote
     - the cached entry's generation differs, so it is a miss and the metadata is
       read from memory
   * - AHB access and core reset
     - core registers answer ERROR while the core domain is in reset; ``ID`` answers
       normally
   * - AHB write and a job accepted in the same cycle
     - a job samples ``cfg_meta_base`` at its acceptance by the partition; the write
       takes effect for jobs accepted after the core acknowledges it
   * - BIST start and jobs
     - BISTCTL closes the job port and stops dispatch; the sequencer starts once every
       partition is idle with no undelivered completion; queued jobs run after BIST
   * - TAP reset during BIST
     - BISTCTL clears, BIST runs to its end, results stay readable, and the job port
       reopens only after the sequencer's busy flag has fallen

Registers (AHB-Lite, ``hclk``)
------------------------------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x5250_0001
     - block identifier, always readable
   * - 0x004
     - ``STATUS``
     - RO, core
     - 0
     - bits 7:0 a job dispatched to partition ``k`` is not yet delivered; bit 8 BIST busy,
       from the start through the wait for idle partitions to the end; bit 9 BIST done,
       which stays set until the next start or a core reset; bit 10 a BIST fail bit is
       set; bit 11 configuration loaded
   * - 0x008
     - ``DONE_COUNT``
     - RO, core
     - 0
     - completions accepted on ``job_done_*``, a 32-bit count that wraps
   * - 0x00C
     - ``ERROR_COUNT``
     - RO, core
     - 0
     - completions with status SIZE_ERROR accepted on ``job_done_*``, a 32-bit count
       that wraps
   * - 0x020 + 4k
     - ``META_BASE<k>``
     - RW, core
     - 0
     - bits 29:0 are ``META_BASE >> 6`` for channel ``k``; bits 31:30 read zero

A write to a read-only register is ignored and answers OKAY. A write to
``META_BASE<k>`` completes (``hreadyout`` rises) after the core has taken
the value. Reads of core registers wait for the core's answer. A write of a core
register that ``hresetn`` interrupts either takes effect or does not, so the register
then reads its old or its new value. After ``hresetn`` alone the slave reloads the
configuration from the core's copy before it answers the first transfer to a core
register. After ``rst_n`` alone the core reloads its copy from the register file, and
``job_ready`` stays low until that is done. A reset of both domains returns the
configuration to its reset values, and so does a reset of one domain alone that
begins before the other domain's reload has ended (STATUS bit 11 set again after
``rst_n``, the slave's first answer to a core register after ``hresetn``). The
Specification, Resets, gives that window in cycles.

TAP (``tck``)
-------------

The instruction register is 4 bits and captures 0b0001. ``trst_n`` and the
Test-Logic-Reset state select IDCODE and clear SEGSEL, TESTCTL and BISTCTL.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0b0001
     - 32 bits, 0x1525_0E01
   * - SEGSEL
     - 0b0010
     - 9 bits; bit 0 selects the top segment, bit ``1+k`` partition ``k``; updates on
       the falling edge of ``tck`` after Update-DR
   * - SEGDATA
     - 0b0011
     - the selected segments in series, or a 1-bit bypass when none is selected
   * - BISTCTL
     - 0b0100
     - 4 bits; bit 0 start (read and write); captures bit 1 done (as ``STATUS`` bit 9),
       bit 2 busy, bit 3 any fail
   * - TESTCTL
     - 0b0101
     - 1 bit; bit 0 ``test_mode``, captures its current value
   * - BYPASS
     - 0b1111, and every unused code
     - 1 bit

In SEGDATA, ``tdi`` enters the top segment and partition 7's segment drives ``tdo``.
The order is top, partition 0, 1 to 7. When the top segment is not selected, a
one-bit register takes its place, so the path is one bit longer than the selected
partition segments, and with nothing selected that bit is the bypass. A segment captures in Capture-DR and shifts
towards ``tdo`` in Shift-DR, bit 0 first. The top segment is 2 bits (bit 0 done,
bit 1 busy). A partition segment is 11 bits: bits 3:0 the source buffer banks 0 to 3,
bits 7:4 the repacked buffer banks 0 to 3, bits 9:8 the metadata macros 0 and 1,
bit 10 done. A fail bit is 1 when its macro failed.
