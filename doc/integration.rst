Integration
===========

Sayama-RPE is delivered as one hardened block, ``sayama_rpe``, which contains the
eight ``rpe_partition`` blocks and the shared logic. It connects to the
memory-compression controller through one job stream, one set of channel ports for
each DDR5 channel, and the AHB-Lite fabric. The test logic is reached through an IEEE
1149.1 TAP and eight scan channels. Ports and protocols are defined in the Interface
document, and the design in the Specification.

The views described here are those that ``make handoff`` wrote from the delivered
layout, partition-route-13 and top-route-15 (``runs/``), both on the RTL that the
Specification's section RTL freeze lists last. Each figure names its run. Where the
delivered layout has no figure of its own, the one given is from the earlier run that
it names. The partition is signed off (SIGNOFF PASS on partition-route-13); the top is
not, and ``signoff/pending`` lists the items open, summarized in the list at the end.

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

Pin order
~~~~~~~~~

The block is 378.324 um by 541.620 um. Its 7,241 signal pins lie on all four edges
(top-route-2).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Order along the edge
   * - west
     - M4
     - 3,520
     - channels 3, 2, 1 and 0 from south to north, 880 pins each over about 85 um,
       starting at y = 27.2, 161.7, 296.1 and 430.6 um
   * - east
     - M4
     - 3,520
     - channels 7, 6, 5 and 4 from south to north, at the same heights as the west edge
   * - north
     - M5
     - 177
     - from x = 1.1 um to 18.0 um, ``hclk`` and ``hresetn``, the AHB-Lite signals, the
       job stream and the completion stream
   * - south
     - M5
     - 24
     - from x = 1.1 um to 3.3 um, ``trst_n``, ``tck``, ``tms``, ``tdi``, ``tdo``,
       ``scan_en``, ``scan_in``, ``scan_out``, ``rst_n`` and ``clk``

``sayama_rpe_pins.csv`` gives every pin with its direction, edge, layer and centre,
sorted by edge (north, east, south, west) and then west to east or south to north.
``rpe_partition_pins.csv`` does the same for the partition, whose 1,060 pins are all
on its west edge on M4.

Clocks
------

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
     - AHB-Lite slave and register file
   * - ``tck``
     - 50 MHz
     - 50 MHz in the constraints, held still by the tester
     - TAP and the partitions' segments

In functional use the three clocks are asynchronous to each other, and the block
synchronizes every crossing itself. The chip's constraints need no relation between
them. Each clock drives its own tree inside the block. At the slow corner the top's
registers are clocked on average 824.0 ps after the edge at ``clk`` (top-route-15,
``make check-clocks-top`` on the flow's final extraction). The trunk balances each
partition to the top's registers by the mean insertion of its port registers (285.0 ps
at the slow corner in partition-route-13's views). The mean of all of a partition's
registers then lies 15.5 to 51.7 ps after that of the top's registers that drive its
inputs (the same check, against 60 ps).

Test clocking
~~~~~~~~~~~~~

In shift and capture one 100 MHz tester source drives ``clk`` and ``hclk`` in phase,
and ``tck`` is held still while the chains shift. The constraints time ``clk`` and
``hclk`` as one synchronous pair in these two modes, with setup and hold checked on
every path between the two trees, the chain hops through lockup latches included
(``constraints/sayama_rpe/crossings.sdc``). The bound of one core period on a crossing
and the exclusion of its hold check apply only in func, bist and tap, where the two
clocks are asynchronous.

Resets
------

All flops behind ``rst_n`` and ``hresetn`` have a synchronous reset, and both the
assertion and the release pass a two-flop synchronizer. A reset therefore acts only
while its clock runs. ``trst_n`` clears the TAP directly, with or without ``tck``.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_n``
     - Clears the partitions, the job queue, the BIST sequencer and the core's copy of
       the configuration. Queued and running jobs are dropped without completion, and
       a running BIST is abandoned. A BISTCTL start bit still set when the core leaves
       reset starts BIST again. ``job_ready`` stays low until the core has reloaded its
       configuration. ``ch<k>_hit_req_ready`` rises when the partition leaves reset,
       and the hit port answers MISS until a job is current. Core registers answer
       ERROR on AHB-Lite while the core is in reset. A page in its drain is left partly
       written.
   * - ``hresetn``
     - Clears the AHB-Lite slave, the register file and the fabric side of the
       handshake. The slave reloads the register file from the core's copy before it
       answers. Jobs continue.
   * - ``trst_n``
     - Puts the TAP in Test-Logic-Reset with IDCODE selected, and clears SEGSEL,
       TESTCTL (``test_mode``) and BISTCTL. Test-Logic-Reset reached through ``tms``
       clears them too. A running BIST finishes and its results stay readable.

A reset of both ``rst_n`` and ``hresetn`` returns the configuration to its reset
values, with every ``META_BASE<k>`` at 0. So does a reset of one domain alone that
begins before the other domain's reload has ended (see Power-up for the window). The
core domain is reset alone only when every partition is idle (``STATUS`` bits 7:0
clear and no job queued) or after a fatal error.

Power-up
~~~~~~~~

#. ``trst_n`` is asserted with the chip's power-on reset. Until then ``test_mode`` is
   undefined.
#. ``rst_n`` and ``hresetn`` are held low while ``clk`` and ``hclk`` start, for at
   least 16 cycles of each running clock. This covers the synchronizers and the
   reset's pipeline to the partitions.
#. ``trst_n``, ``rst_n`` and ``hresetn`` are released, in any order.
#. ``job_ready`` rises once the core has loaded its configuration, which ``STATUS``
   bit 11 also shows, about 199 cycles after both resets are released together
   (derived from the RTL, below). The gate-level BIST run (``make bist-netlist``) on the
   final netlists of partition-route-13 and top-route-15 saw 199 cycles. The four-state
   reset run (``make xsim``) on those netlists kept every control output at 0 or 1 from
   16 cycles into the reset to 400 cycles after its release.
#. The controller writes ``META_BASE<k>`` of each channel before it sends that
   channel's first job. A write completes on AHB-Lite only after the core has taken
   the value, so a job sent after the completion uses the new base.

The reload writes the eight ``META_BASE`` registers through the handshake, 12 ``hclk``
cycles (24 ns) each. After both resets the fabric side first reads the acknowledge
low seven times and clears its file, so the first write is launched about 20 ns after
the release and the last about 168 ns later, and bit 11 is set about 9 ns after that.

A reset of one domain alone returns the configuration to its reset values, as a
reset of both does, if it begins before the other domain's reload has ended:

* ``hresetn`` asserted after ``rst_n`` alone and before ``STATUS`` bit 11 is set again,
  about 187 ``clk`` cycles after the release of ``rst_n``;
* ``rst_n`` asserted after ``hresetn`` alone and before the slave has read the core's
  copy back, about 102 ``hclk`` cycles after the release of ``hresetn`` and before the
  slave's first answer to a core register.

The Specification, Resets, derives both.

While ``rst_n`` is low the channels ignore the block's channel outputs, drop its
outstanding read beats and end its unfinished write (Interface, Controller rules,
rule 5).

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
* A page packed afresh is written with a new generation in its metadata, one that also
  differs from the generation of the page's last completion with status OK (rule 6),
  and the next job for it carries that generation.

Port budgets
------------

The chip must meet these external delays at the block's pins. The minimum delay is 0
for every port, inputs are driven through a ``BUFx4_ASAP7_75t_R`` and outputs load
10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input and output delay
     - Clock
   * - ``ch<k>_*``
     - 400 ps
     - ``clk``
   * - ``job_*``
     - 500 ps
     - ``clk``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 500 ps
     - ``clk``
   * - AHB-Lite
     - 900 ps
     - ``hclk``
   * - ``tms``, ``tdi``
     - 10 ns
     - ``tck``, rising edge
   * - ``tdo``
     - 10 ns
     - ``tck``, falling edge
   * - ``rst_n``, ``hresetn`` in shift and capture
     - 500 ps and 900 ps
     - ``clk`` and ``hclk``

In the other modes ``rst_n`` and ``hresetn`` are asynchronous and reach only their
synchronizers, within 1 ns and 2 ns. ``trst_n`` is asynchronous and reaches the TAP
within one ``tck`` period.

The delays count from the mean clock arrival at the block's registers, not from the
clock pin, so the chip's launch and capture registers must be balanced against that
arrival. The constraints state the budgets exactly. The top's sign-off times them
against the partition's timing models and meets them, every port skew item included.
Flat timing of both layouts as one design misses setup and hold on boundary paths between
the levels, where each level meets its own budget: the partition's timing models leave
out the constraints' 5% derates and time each input at an ideal slew, so they read the
boundary better than flat timing does.

.. list-table::
   :header-rows: 1

   * - Timing
     - func, bist, tap
     - shift, capture
     - Run
   * - sign-off, setup at the slow corner
     - +3.04 ps (``ch4_req_ready`` into partition 4)
     - +599.7 ps
     - top-route-15, whole sign-off run with partition-route-13's views
   * - sign-off, hold at the fast corner
     - +7.64 ps (``ch4_hit_req_valid`` into partition 4)
     - +7.64 ps
     - top-route-15, the same run
   * - flat timing, setup at the slow corner
     - -26.3 ps, 150 endpoints (worst ``ch4_req_ready`` into partition 4's
       ``u_fill_drain.ch_req_addr[28]``)
     - +599.7 ps
     - ``make flat-timing FLAT_SOURCE=flow``, top-route-15 with partition-route-13
   * - flat timing, hold at the fast corner
     - -4.0 ps, 3 endpoints (partition 4's ``ch_hit_req_valid``, ``ch_rd_valid`` and
       ``ch_req_ready``)
     - -4.0 ps, the same endpoints
     - the same

The flat misses are open (``signoff/pending``). The block's timing models do not show
them.

Power and supply
----------------

The heavier of the two loads is the workload run, in which every engine repacks. The
BIST run keeps every macro active.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
     - Run
   * - partition, workload run
     - 58.7 mW
     - partition-route-4, sign-off
   * - partition, BIST run
     - 56.5 mW
     - partition-route-3, ``signoff/rpe_partition_bist_power.toml``
   * - top, workload run
     - 12.0 mW
     - top-route-2, sign-off
   * - whole block, workload run
     - about 482 mW
     - eight partitions and the top (derived)

The top's figure leaves out the partitions, whose timing models carry no power
tables. The BIST load was not run again on partition-route-4 or at the top. Sign-off's
partition figures count the macros' 24 mW twice, once from the fakeram Liberty and
once from ``[power.macro_mw]``, so they are high by about 24 mW (34.5 mW without it in
partition-route-3).

The supply pins of the block are VDD and VSS on M9, straps 2 um wide at 6.25 um pitch
(59 of VDD and 60 of VSS). The partition's own are on M6.

Bump map
~~~~~~~~

The drop figures assume 70 bumps at 50 um pitch, seven columns by ten rows, with VDD
and VSS alternating along rows and columns and VDD at the south-west corner. The bump
in column ``i`` and row ``j`` is centred at (38.83 + 50 ``i``, 45.08 + 50 ``j``) um.
Each bump is taken as a 20 um pad on M9 that feeds its rail along the three M9 straps of
that rail under it, at eleven points 2 um apart on each. ``signoff/sayama_rpe.bumps.toml``
lists the 1,155 points of each rail and is written by ``scripts/bumps.py`` (``make bumps``).

IR drop
~~~~~~~

The static drop is limited to 3% at 1.25 times the heavier load, which is 2.4% at the
load itself. The drops of the two levels add, and the budget is shared as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - partition, from its M6 pins to its cells
     - 0.5%
     - 0.666%
     - 0.579%
     - partition-route-4, sign-off
   * - top, from the bumps to the partitions' pins
     - 1.9%
     - 0.96%
     - 1.02%
     - top-route-2, sign-off

The partition is over its share and the top within it. Together they reach 1.63% on
VDD and 1.60% on VSS, within the 2.4% of the whole (derived).

Test access
-----------

The TAP is not in the scan chains and keeps its state through scan. Each TAP sequence
below starts and ends in Run-Test/Idle, and DR values are shifted in bit 0 first.

TAP instructions
~~~~~~~~~~~~~~~~

The instruction register is 4 bits and captures 0b0001.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0b0001
     - 32 bits, 0x1525_0E01, selected by ``trst_n`` and in Test-Logic-Reset
   * - SEGSEL
     - 0b0010
     - 9 bits, with bit 0 selecting the top segment and bit ``1+k`` partition ``k``
   * - SEGDATA
     - 0b0011
     - the selected segments in series, or a 1-bit bypass when none is selected
   * - BISTCTL
     - 0b0100
     - 4 bits, with the start in bit 0, and done, busy and any fail captured in bits 1
       to 3
   * - TESTCTL
     - 0b0101
     - 1 bit, ``test_mode``, which it captures
   * - BYPASS
     - 0b1111 and every unused code
     - 1 bit

Scan
~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Action
   * - 1
     - Assert ``rst_n`` and ``hresetn`` with ``clk`` and ``hclk`` running.
   * - 2
     - Apply ``scan_setup.seq``, which loads IR with TESTCTL and shifts a 1 into its
       DR. ``test_mode`` rises at Update-DR.
   * - 3
     - Drive ``clk`` and ``hclk`` from the tester at 100 MHz. ``rst_n`` and
       ``hresetn`` now bypass their synchronizers and are controlled by the patterns.
   * - 4
     - Shift with ``scan_en`` high and capture with ``scan_en`` low, through the eight
       channels ``scan_in[t]`` to ``scan_out[t]``. ``tck`` is held still.
   * - 5
     - To leave, assert both resets, apply ``scan_exit.seq`` (a 0 into TESTCTL), and
       release the resets with the functional clocks running.

Scan channels
~~~~~~~~~~~~~

Channel ``t`` contains top chain ``t`` followed by chains ``2t`` and ``2t+1`` of
partitions 3, 2, 1, 0, 4, 5, 6 and 7. Every chain ends in a ``DLLx1`` lockup latch,
and a top chain that changes clock tree has another at the change. A latch adds no
shift cycle, so a channel takes as many shift cycles as it has flops. The lengths
below are of the delivered layout, partition-route-13 and top-route-15, as ``make
scan-sim`` traced them in the final netlists.

.. list-table::
   :header-rows: 1

   * - Channel
     - Top chain
     - Top lockup latches
     - Partition chains
     - Flops
   * - 0 to 5
     - 477 flops on ``clk``
     - 1
     - 16 of 324 flops, with 16 latches
     - 5,661
   * - 6, 7
     - 477 flops on ``clk`` and ``hclk``
     - 2
     - 16 of 324 flops, with 16 latches
     - 5,661

``make check-scan-partition`` and ``make check-scan-top`` pass on the final databases
of partition-route-13 and top-route-15 (every chain traced from its scan input to its
output, 0.00% between the longest and the shortest, every chain ending in a lockup
latch, no first synchronizer stage ending a segment), and ``make scan-sim`` flushed
every chain of both levels end to end in simulation of their final netlists.
``build/flow/<level>/scan_chains.txt`` lists every chain of a build.

BIST
~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Sequence
     - Action
   * - 1
     - ``bist_start.seq``
     - Reset the TAP, load IR with BISTCTL and shift 0b0001. The job port closes, and
       BIST starts once every partition is idle.
   * - 2
     - ``bist_poll.seq``
     - Shift 0b0001 through BISTCTL until done is 1 and busy 0, then check any fail.
   * - 3
     - ``bist_segments.seq``
     - Read each segment alone, so that a fail bit names one macro.
   * - 4
     - ``bist_results.seq``
     - Select every segment with SEGSEL and read all of them in one SEGDATA scan.
   * - 5
     - ``bist_clear.seq``
     - Shift 0b0000 into BISTCTL. The job port reopens, and jobs that were queued run.

Step 3 is needed only to locate a failure, since step 4 reads the same bits. In the
whole read ``tdo`` gives partition 7's segment first, then partition 6's and so on to
partition 0, and then the top segment. A partition segment is 11 bits and the top
segment 2 bits.

.. list-table::
   :header-rows: 1

   * - Bit of a partition segment
     - Meaning when 1
   * - 0 to 3
     - source buffer bank 0 to 3 failed
   * - 4 to 7
     - repacked buffer bank 0 to 3 failed
   * - 8, 9
     - metadata macro 0, 1 failed
   * - 10
     - done
   * - top segment bit 0, bit 1
     - done, busy

BIST takes 1,520 core cycles from the TAP start in the bench's run ``bist`` on the RTL
(``runs/signoff.csv``, the whole sign-off runs of partition-route-11 and
top-route-10). The gate-level run of ``make bist-netlist`` gave the same 1,520 cycles, every
fail bit clear, on the final netlists of partition-route-13 and top-route-15.

TAP sequences
~~~~~~~~~~~~~

The TAP operations for scan and BIST are delivered as text files, one operation per
line, with the expected ``tdo`` in each scan. The gate-level simulations and the bench
replay them through the TAP driver's ``run_sequence`` (``tb/rpe_tb_tap.sv``). ``#``
starts a comment.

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
takes 10 ``tck`` cycles and a DR scan ``LENGTH + 5``. ``tms`` and ``tdi`` change on the
falling edge of ``tck`` and ``tdo`` is taken on the rising edge. A ``tdo`` bit that is
X or Z never meets an expectation, and a ``poll`` whose expectation is not met within
``LIMIT`` scans fails.

.. list-table::
   :header-rows: 1

   * - File
     - Operations
     - Expected ``tdo``
   * - ``idcode.seq``
     - ``reset``, a 32-bit scan, IR IDCODE, another 32-bit scan
     - 0x15250E01 both times
   * - ``scan_setup.seq``
     - ``reset``, IR TESTCTL, shift 1
     - TESTCTL captures 0
   * - ``scan_exit.seq``
     - IR TESTCTL, shift 0
     - TESTCTL captures 1, so ``test_mode`` was kept through the patterns
   * - ``bist_start.seq``
     - ``reset``, IR BISTCTL, shift 0b0001
     - the start bit captures 0
   * - ``bist_poll.seq``
     - IR BISTCTL, then BISTCTL scans with 0b0001 until done
     - done 1, busy 0 and start 1 within 220 scans, then any fail 0
   * - ``bist_segments.seq``
     - IR SEGSEL and a selection of one segment, then IR SEGDATA and a scan of that
       segment and a 32-bit marker, for the top segment and then partitions 0 to 7
     - The top segment reads done 1 and busy 0 in a 34-bit scan. Each partition reads
       its fail bits 0 and done 1, then the 0 of the register that stands in for the
       top segment, in a 44-bit scan. The marker 0x8D2F5A1B follows the segment, and
       SEGSEL reads back the previous selection.
   * - ``bist_results.seq``
     - IR SEGSEL, shift 0x1FF, IR SEGDATA, shift 122 bits
     - Bits 0 to 87 hold the partitions' segments from 7 down to 0, with every fail
       bit 0 and every done bit 1. Bits 88 and 89 hold the top segment's done 1 and
       busy 0, and bits 90 to 121 the marker 0x8D2F5A1B.
   * - ``bist_clear.seq``
     - IR BISTCTL, shift 0b0000
     - done 1 and busy 0, after which the job port opens again

The 220 polls of ``bist_poll.seq`` take 39,600 ns, within the 40,000 core cycles of
the BIST limit. A failing macro shows as a 1 at its fail bit, and as a missed expectation
in ``bist_poll.seq``, in that partition's scan of ``bist_segments.seq`` and in
``bist_results.seq``. ``rst_n`` and ``hresetn`` are held low with ``clk`` and ``hclk``
running while ``scan_setup.seq`` and ``scan_exit.seq`` are applied.

Replaying the sequences
~~~~~~~~~~~~~~~~~~~~~~~

The task ``run_sequence`` reads a file and returns the number of expectations that
were not met. A file that is missing or has a line that does not parse stops the
simulation. The plusarg ``+tap_sequences=DIR`` replays the files of another folder.
The bench's runs ``bist``, ``bist_break``, ``bist_jobs`` and ``tap`` replay the six
files that they name. ``make check-handoff`` replays the two others as well (below).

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
     - BIST of the whole netlist through the four BIST sequences of the bench (Verilator)
   * - ``make scan-sim-bad``, ``xsim-bad``, ``bist-netlist-bad``
     - the same runs on a bad input, each of which must fail

The runs take the newest netlists in ``build/flow`` (``6_final.v``, else
``3_place.v``), or those given as ``GATE_NETLISTS="--top FILE --partition FILE"``,
and write their reports to ``build/gate``.

Views
-----

``make handoff`` writes the views of both levels from their final databases into
``build/handoff/<level>/``, with the TAP sequences in ``build/handoff/tap_sequences``
and a checksum of every file in ``SHA256SUMS``. It needs the final databases and the
abstracts of both levels and brings them up to date first. ``scripts/handoff_views.sh``
does the work, and can be run on its own on a build folder that holds them. On
partition-route-11 and top-route-10 it took about 5 minutes with four tool sessions at a
time (9 minutes on partition-route-4 and top-route-2).

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Written by
   * - ``<level>.gds``
     - layout, the top's with the partition's layout placed eight times
     - ``flow/scripts/gds.sh`` in the final stage
   * - ``<level>.lef``
     - abstract with signal pins, supply pins and obstructions over the whole die on
       every occupied layer
     - ``flow/scripts/abstract.tcl``
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model at each corner, one corner a session
     - ``flow/scripts/abstract.tcl``
   * - ``<level>.v``
     - netlist without fill and taps
     - the final stage
   * - ``<level>_lvs.v``
     - netlist with supply pins and every physical cell, for LVS of the chip
     - ``scripts/handoff_netlist.tcl``
   * - ``<level>.spef``
     - parasitics of the final database
     - the final stage, with the kit's RC rules
   * - ``sdc/<mode>.sdc``
     - constraints of each mode (``func``, ``bist``, ``shift``, ``capture``, ``tap``)
     - ``scripts/handoff_sdc.tcl``
   * - ``<level>_pins.csv``
     - pin order
     - ``flow/scripts/pin_order.py``, sorted by ``scripts/handoff_pins.py``

The timing models are written in the func mode's constraints, with the clocks
propagated through the trees and the extracted wires. The partition's are written
with its ports undriven, because ``write_timing_model`` would otherwise count the
driver of the clock port into every arc. The top's models are written by the hand-off
itself against the partition's final models, which sign-off also times the top with.

The kit has one set of RC rules, so each level has one SPEF, which serves every
corner.

The SDC files are self-contained. Each is written by OpenSTA (``write_sdc``) after
reading ``constraints/<level>/<mode>.sdc`` on the final database with its parasitics,
the three corners loaded and the trees built. The mode files' sourced files and
sign-off's ``sdc.tcl`` are thus resolved into plain commands. Every port delay names
its reference register (``-reference_pin``), the one whose clock arrival lies nearest
the mean at all three corners. These registers are inside the netlist, so the SDC
files time the netlist with its SPEF, not the timing models.

The fakeram macros have no layout in the kit, so their cells are empty in both GDS
files and only their LEF describes them. Their timing is the fakeram's typical-only
model, so every timing figure above is an estimate.

Read-back
~~~~~~~~~

``make check-handoff`` reads every view in a fresh tool session and fails on anything
that it cannot read or that is missing. It prints a ``PASS`` or ``FAIL`` line for each
item, then ``HANDOFF READBACK PASS`` or ``FAIL``.

.. list-table::
   :header-rows: 1

   * - Item
     - What is read
   * - files
     - Every view must be present and match ``SHA256SUMS``. The pin tables and the
       Liberty pins must match the LEF, the mean cell delay must fall from slow to
       typical to fast, and each TAP sequence must parse.
   * - LEF and netlists
     - OpenROAD reads the kit's LEF, the partition's LEF at the top, and each netlist.
       The level's LEF must have a BLOCK macro with obstructions, VDD and VSS, and
       signal pins that match the netlist's ports by name and direction. The LVS
       netlist must leave no supply pin open and hold the same logic cells.
   * - timing
     - OpenSTA reads the kit's Liberty at the slow and fast corners (with the
       partition's models at the top), the netlist, the SPEF at both corners and each
       mode's SDC. Every driver with a load must be annotated and every endpoint
       constrained.
   * - GDS
     - KLayout must find the level's cell as the only top cell, at the LEF's size. In
       the top's GDS it must find ``rpe_partition`` placed eight times and equal to the
       partition's own GDS.
   * - TAP sequences
     - The bench is built from the RTL and replays the hand-off files, with
       ``idcode.seq`` ahead of ``scan_setup.seq`` in the run ``tap`` and
       ``bist_segments.seq`` ahead of ``bist_results.seq`` in the run ``bist``. With
       one macro of partition 3 broken, only partition 3's scan of
       ``bist_segments.seq`` and the whole read may miss.

OpenSTA passes no clock edge through the kit's clock gate while its ``SE`` is held
at 1, which leaves every register behind a gate untimed in shift. The timing sessions
therefore read copies of the kit's sequential libraries without the condition on the
gate's clock arcs. A chip that times the shift mode in OpenSTA needs the same.

On the views of partition-route-11 and top-route-10, with four sessions at a time, the
read-back passed in 264 s (``HANDOFF READBACK PASS``, every item passed).

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Session
     - Endpoints
     - Setup, slow
     - Hold, fast
   * - partition, func, bist, tap
     - 44 to 48 s
     - 12,161
     - +6.2 ps
     - +3.6 ps
   * - partition, shift
     - 42 s
     - 12,161
     - +599.3 ps
     - -0.7 ps
   * - partition, capture
     - 44 s
     - 12,161
     - +599.3 ps
     - +3.6 ps
   * - top, func, bist, tap
     - 37 to 42 s
     - 15,768 to 15,771
     - -10.2 ps
     - -10.3 ps
   * - top, shift, capture
     - 34 and 41 s
     - 15,773
     - +561.7 ps
     - -10.3 ps

The LEF sessions took 2 s for each netlist and 11 s (partition) and 45 s (top) for the
LVS netlists, which hold 259,879 and 1,087,005 instances. KLayout read the GDS in 3 s
and 13 s and found ``rpe_partition`` placed eight times in the top's, equal to its own.
The top's worst setup is the -10.2 ps that sign-off's slack group read, and its hold
0.4 ps below sign-off's -9.9 ps. The partition's shift hold reads -0.7 ps here, where
its whole sign-off run passed every hold item (+3.6 ps worst in func); these sessions
read the hand-off SDC, written with the three corners loaded, and which difference
from sign-off's sessions, one corner each, moves that figure was not isolated. On
partition-route-4 and top-route-2 the read-back passed in 505 s.

``make check-handoff-bad`` runs the read-back on a copy of the views with the top's
``tap.sdc`` removed, the partition's SPEF cut after half its lines, the top's SPEF cut
after the net nearest its middle, and the top's GDS without the ``rpe_partition``
cell. It passes only if the read-back fails on each of them. On the views of
partition-route-11 and top-route-10 it did: the SDC was reported missing, four checksums
changed, the partition's timing session stopped on a syntax error in the SPEF, the top's
found 27,420 drivers with loads and no parasitics, and KLayout found no partition cell
in the top's GDS (on partition-route-4 and top-route-2 the same, with 24,984 drivers).

Open items
----------

The partition has no open sign-off item: partition-route-13 gave SIGNOFF PASS (setup
+8.53 ps, hold +7.83 ps, port skew 29.5 ps). Its own utilization check reads 58.3% in the
final database against 54 +- 3%. These items of ``signoff/pending`` are open at the top,
on top-route-15 with partition-route-13's views.

* One pin exceeds the 320 ps slew limit in every mode, ``wire8272/A`` at 455.3 ps at the
  slow corner, at the end of a wire from partition 6 that the top routes around partition
  6 on M2 and M3. Setup and hold are met in every mode and corner, and every clock slew
  and port skew item.
* Flat timing of both netlists with the flow's final extraction misses hold by 4.0 ps at
  the fast corner in every mode at partition 4's three channel inputs that carry hold
  cells (``ch_hit_req_valid``, ``ch_rd_valid``, ``ch_req_ready``), and setup by 26.3 ps at
  the slow corner in func, bist and tap (150 endpoints, worst ``ch4_req_ready`` into
  partition 4), on boundary paths between the levels. Partition 4's clock comes from the
  trunk's last buffer over long wires and is clocked 39 ps later at the fast corner than
  partition 0 against the same launch registers, which leaves its channel inputs little
  room between setup and hold.

The partitions' clock arrival lies +15.5 to +51.7 ps from the top's launch registers,
within 60 ps (``make check-clocks-top`` on the flow's final extraction). The top's
static drop is 1.38% on VDD and 1.41% on VSS on top-route-10, -11, -12 and -15, within its
1.9% share. ``make handoff`` wrote the views of top-route-15 and partition-route-13
(40 files), and ``make check-handoff`` read them back (HANDOFF READBACK PASS, 58 items;
the top's func, bist and tap modes at setup +4.6 ps and hold +5.5 ps in the read-back's
sessions, shift and capture at setup +599.7 ps and hold +5.5 ps).

The hand-off itself leaves these open.

* The timing models are written in the func mode only, so a chip that times the test
  modes with them sees func constraints inside the block.
* The top's ``ports.sdc`` gives every input a driving cell, the clock ports included,
  also when a view is written, so the top's timing models count that driver into
  their arcs. Against a slow-corner model written on top-route-2's final database from
  a copy of the constraints without drivers on ``clk``, ``hclk`` and ``tck``, the
  delivered model's clock-to-output arcs on ``clk`` are 12.4 ps longer and its setup
  constraints 11.2 ps smaller, and those on ``hclk`` and ``tck`` differ by about 25 ps.
* ``abstract-top`` still writes the top's timing models against the partition's
  clock-tree views, and the hand-off does not use them.
* The LVS netlists were read back but not compared with the GDS here.
* ``idcode.seq`` and ``bist_segments.seq`` were replayed on the RTL bench only. The
  gate-level runs replay the other six files.
