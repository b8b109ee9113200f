Integration
===========

Sayama-RPE is delivered as one hardened block, ``sayama_rpe``, which contains the
eight ``rpe_partition`` blocks and the shared logic. It connects to the
memory-compression controller through one job stream, one set of channel ports for
each DDR5 channel, and the AHB-Lite fabric. The test logic is reached through an IEEE
1149.1 TAP and eight scan channels. Ports and protocols are defined in the Interface
document, and the design in the Specification.

Instantiation
-------------

The block has no parameters. ``MOVER_BYTES`` is fixed in ``rpe_pkg`` and the hardened
views are built for that value. Every port is a scalar or a packed vector.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Connect to
   * - ``clk``, ``rst_n``
     - ``clk``
     - the controller's core clock and its core reset
   * - ``job_*``, ``job_done_*``
     - ``clk``
     - the controller's repack job queue
   * - ``ch<k>_req_*``, ``ch<k>_rd_*``, ``ch<k>_wr_*``, ``ch<k>_fence_*``
     - ``clk``
     - the controller's request path to DDR5 channel ``k``
   * - ``ch<k>_hit_req_*``, ``ch<k>_hit_rsp_*``
     - ``clk``
     - the controller's read path for channel ``k``
   * - ``hclk``, ``hresetn``, AHB-Lite signals
     - ``hclk``
     - an AHB-Lite slave port of the fabric (4 KB region)
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - the chip's TAP chain or test controller
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - the chip's scan channels, with ``scan_en`` and ``scan_in`` tied low in
       functional use

Channel pins 0 to 3 are on the west edge and 4 to 7 on the east edge. The job
stream, ``hclk``, ``hresetn`` and AHB-Lite are on the north edge, and the TAP, the scan
ports, ``clk`` and ``rst_n`` on the south edge. The port budgets that the chip must
meet are the Specification's (Timing budgets).

Clocks and resets
-----------------

``clk`` (1.0 GHz), ``hclk`` (500 MHz) and ``tck`` (50 MHz) are asynchronous to each
other, and the block synchronizes every crossing itself. The chip's constraints need
no relation between them.

All flops behind ``rst_n`` and ``hresetn`` have a synchronous reset, and both the
assertion and the release pass a two-flop synchronizer. A reset therefore acts only
while its clock runs. The chip must keep these rules:

* ``trst_n`` is asserted at power-on, for example from the chip's power-on reset. It
  clears the TAP with or without ``tck``, and until then ``test_mode`` is undefined.
* ``rst_n`` is held low for at least 16 cycles of a running ``clk``, and ``hresetn``
  for at least 16 cycles of a running ``hclk``. This covers the synchronizers and the
  reset's pipeline to the partitions.
* While ``rst_n`` is low the channels ignore the block's channel outputs, drop its
  outstanding read beats and end its unfinished write (Interface, Controller rules,
  rule 5).
* ``rst_n`` and ``hresetn`` may be released in either order. ``job_ready`` rises once
  the core has loaded its configuration, which ``STATUS`` bit 11 also shows.

After a reset of both domains every ``META_BASE<k>`` is 0. The controller writes the
base of each channel before it sends that channel's first job. A job samples the base
when its partition accepts it, and the write completes on AHB-Lite only after the core
has taken the value, so a job sent after the write's completion uses the new base.
What a reset of one domain alone does is given in the Specification (Resets). The
core domain is reset alone only when every partition is idle (``STATUS`` bits 7:0
clear and no job queued) or after a fatal error, because a page in its drain is left
partly written.

Controller obligations
----------------------

The controller keeps the six rules of Interface, Controller rules, and answers the
read fence (Interface, Read fence). In practice this means the following.

* From sending a job until it accepts the job's completion on ``job_done_*``, the
  controller sends reads of that page to ``ch<k>_hit_req_*``. It uses DATA as it
  comes, sends the request again after RETRY and reads memory after MISS. The resized
  line is served from the controller's own write data whatever the status (rule 4).
* ``ch<k>_fence_ready`` is raised only when every read of the page that the
  controller has issued has been accepted by the channel, counting a read that
  follows a MISS from the cycle the MISS arrived. Answering within about 128 cycles
  of the fence keeps the page time within the Specification's budget.
* The hit response has no ready, so the controller takes every beat.
* The channel returns exactly ``len+1`` read beats for each read, in address order,
  keeps the order of requests to one address (rule 2), and takes write beats in the
  order of the write requests, including a beat presented before its request.
* Writes to a page and its metadata are accepted by the channel before the job is
  sent, later ones wait for the completion (rule 3), and the next job for the page
  waits until the resized line's write has been accepted (rule 1).
* A page packed afresh is written with a new generation in its metadata (rule 6), and
  the next job for it carries that generation.

Scan and BIST
-------------

The TAP is not in the scan chains and keeps its state through scan. Each TAP sequence
below starts and ends in Run-Test/Idle, and DR values are shifted in bit 0 first.

Scan
~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Action
   * - 1
     - Assert ``rst_n`` and ``hresetn`` with ``clk`` and ``hclk`` running.
   * - 2
     - Load IR with TESTCTL (0b0101) and shift 1 into its 1-bit DR. ``test_mode``
       rises at Update-DR.
   * - 3
     - Drive ``clk`` and ``hclk`` from the tester at 100 MHz. ``rst_n`` and
       ``hresetn`` now reach the flops directly and are controlled by the patterns.
   * - 4
     - Shift with ``scan_en`` high and capture with ``scan_en`` low, through the eight
       channels ``scan_in[t]`` to ``scan_out[t]``. ``tck`` is held still.
   * - 5
     - To leave, assert both resets, shift 0 into TESTCTL, and release the resets
       with the functional clocks running.

Channel ``t`` contains top chain ``t`` followed by chains ``2t`` and ``2t+1`` of
partitions 3, 2, 1, 0, 4, 5, 6 and 7, with a lockup latch at the end of every chain.
A partition's chains hold 303 or 304 flops (partition-route-1) and the top's 459 or
460 (the second placement of run top-region), so a channel holds about 5,320 flops
and takes as many shift cycles. ``build/flow/<level>/scan_chains.txt`` lists every
chain of a build.

BIST
~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Action
   * - 1
     - Reset the TAP with ``trst_n`` or five cycles with ``tms`` high, and go to
       Run-Test/Idle.
   * - 2
     - Load IR with BISTCTL (0b0100) and shift 0b0001 into its 4-bit DR. The job port
       closes, and BIST starts once every partition is idle.
   * - 3
     - Shift 0b0001 through
       BISTCTL again and read the captured bits: bit 1 done, bit 2 busy, bit 3 any
       fail. Repeat until done is 1 and busy 0.
   * - 4
     - Shift 0b0000 into BISTCTL. The job port reopens, and jobs that were queued run.
   * - 5
     - Load IR with SEGSEL (0b0010) and shift 0x1FF into its 9-bit DR to select every
       segment.
   * - 6
     - Load IR with SEGDATA (0b0011) and shift 90 bits.

``tdo`` gives the captured segments from partition 7 back to the top. The first 11
bits are partition 7's bits 0 to 10, then partition 6's and so on to partition 0,
and the last two are the top segment's done and busy. Each partition passes with its
ten fail bits at 0 and done at 1, and the fail bits name the failing macro as Interface,
TAP, gives them. The whole test takes about 5,000 core cycles (Specification, BIST).

TAP sequences
-------------

The TAP operations for scan and BIST are delivered as text files in
``tb/sequences/``, one operation per line. The gate-level simulations replay these
files, and so do the bench's runs ``bist``, ``bist_break``, ``bist_jobs`` and ``tap``
through the TAP driver's ``run_sequence``: scan setup and exit, BIST start, poll and
the per-macro read-back all come from the files. Every sequence starts and ends in Run-Test/Idle, and ``reset`` reaches
Run-Test/Idle from any state. ``#`` starts a comment.

.. list-table::
   :header-rows: 1

   * - Operation
     - Action
   * - ``reset``
     - five ``tck`` cycles with ``tms`` high, then one with ``tms`` low
   * - ``idle N``
     - ``N`` ``tck`` cycles in Run-Test/Idle
   * - ``ir VALUE``
     - 4-bit IR scan, expecting the captured 0b0001 at ``tdo``
   * - ``dr LENGTH TDI [EXPECT MASK]``
     - DR scan of ``LENGTH`` bits, expecting ``tdo & MASK`` to equal ``EXPECT``
   * - ``poll LIMIT IDLE LENGTH TDI EXPECT MASK``
     - ``IDLE`` cycles in Run-Test/Idle and a DR scan, repeated until ``tdo & MASK``
       equals ``EXPECT``, at most ``LIMIT`` times

Counts and lengths are decimal. IR values and DR data are hexadecimal, and bit 0 is
the first bit shifted in at ``tdi`` and the first bit seen at ``tdo``. An IR scan
takes 10 ``tck`` cycles and a DR scan ``LENGTH + 5``. A ``tdo`` bit that is X or Z
never meets an expectation, and a ``poll`` whose expectation is not met within
``LIMIT`` scans fails.

.. list-table::
   :header-rows: 1

   * - File
     - Operations
     - Expected
   * - ``scan_setup.seq``
     - ``reset``, IR TESTCTL, shift 1
     - TESTCTL captures 0, and ``test_mode`` rises at Update-DR
   * - ``scan_exit.seq``
     - IR TESTCTL, shift 0
     - TESTCTL captures 1, so ``test_mode`` was kept through the shift
   * - ``bist_start.seq``
     - ``reset``, IR BISTCTL, shift 0b0001
     - the start bit captures 0
   * - ``bist_poll.seq``
     - IR BISTCTL, then BISTCTL scans with 0b0001 until done
     - done 1, busy 0 and start 1 within 220 scans (39,600 ns, under the 40,000 core
       cycles of the limit), then any-fail 0
   * - ``bist_results.seq``
     - IR SEGSEL, shift 0x1FF, IR SEGDATA, shift 122 bits
     - every fail bit 0, every done bit 1, top segment done 1 and busy 0, and the
       32-bit marker from ``tdi`` after exactly 90 bits
   * - ``bist_clear.seq``
     - IR BISTCTL, shift 0b0000
     - done 1 and busy 0; the job port opens again

The scan steps around the sequences are those of Scan above. ``rst_n`` and
``hresetn`` are held low with ``clk`` and ``hclk`` running while
``scan_setup.seq`` and ``scan_exit.seq`` are applied, and ``tck`` is held still
while the chains shift. For BIST the order is ``bist_start.seq``,
``bist_poll.seq``, ``bist_results.seq`` and ``bist_clear.seq``. In the 122-bit
SEGDATA scan, bits 0 to 87 are the segments of partitions 7 down to 0 (11 bits each,
bit 10 done and bits 9 to 0 the fail bits of Interface, TAP), bits 88 and 89 the top
segment's done and busy, and bits 90 to 121 the marker 0x8D2F5A1B. A failing macro
shows as a 1 at its fail bit and as a mismatch of the ``bist_poll.seq`` and
``bist_results.seq`` expectations.

Replaying the sequences
~~~~~~~~~~~~~~~~~~~~~~~

The task ``run_sequence`` of the testbench's TAP driver (``tb/rpe_tb_tap.sv``) reads
a file, drives ``tms`` and ``tdi`` on the falling edge of ``tck``, takes ``tdo`` on
the rising edge and returns the number of expectations that were not met. A file
that is missing or has a line that does not parse stops the simulation. The plusarg
``+tap_sequences=DIR`` replays the files of another folder.

.. list-table::
   :header-rows: 1

   * - Command
     - Run
   * - ``make scan-sim``
     - scan flush of every chain of the partition netlist and of the eight top
       channels through the top and partition netlists, with ``test_mode`` set by
       ``scan_setup.seq`` (Verilator)
   * - ``make xsim``
     - four-state reset of the whole netlist with ``tck`` held still (Icarus)
   * - ``make bist-netlist``
     - BIST of the whole netlist through the four BIST sequences (Verilator)
   * - ``make scan-sim-bad``, ``xsim-bad``, ``bist-netlist-bad``
     - the same runs on a bad input, each of which must fail

The runs take the newest netlists in ``build/flow`` (``6_final.v``, else
``3_place.v``), or those given as ``GATE_NETLISTS="--top FILE --partition FILE"``,
and write their reports to ``build/gate``.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Level
   * - GDS
     - ``sayama_rpe``, and ``rpe_partition`` inside it
   * - LEF abstract and pin order
     - ``sayama_rpe`` and ``rpe_partition``
   * - Liberty timing model, at the slow, typical and fast corners
     - ``sayama_rpe`` and ``rpe_partition``
   * - Verilog netlist after routing
     - both levels
   * - SPEF, extracted with the kit's one set of RC rules
     - both levels
   * - SDC, one for each mode (``func``, ``bist``, ``shift``, ``capture``, ``tap``)
     - both levels, from ``constraints/``
   * - TAP sequences
     - ``tb/sequences``

``make handoff`` builds the views from a clean checkout with the installed tools and
collects them under ``build/handoff``. Pin orders are CSV files with each port's
direction, edge, layer and centre. The SDC files source the helper procedures of the
sign-off tool's ``sdc.tcl``, which an integrator's timer needs beside them.

Not yet done
------------

The following items were open when this document was written.

* No level has been signed off. The flow reaches detailed routing of the partition
  (run partition-route-1); the top, and so the views above, wait for the partition's
  final database.
* The SRAM timing is the fakeram macros' typical-only model, so every timing figure
  is an estimate.
