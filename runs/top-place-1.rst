top-place-1: first placement of sayama_rpe
==========================================

The top (19,125 cells from synthesis, 3,677 flops swapped for SDFH) was placed
with the eight partitions as blocks from the abstract of partition-place-2: the
LEF from ``write_abstract_lef`` and the slow Liberty from ``write_timing_model``,
each corner written in a session of its own. The run stopped after global
placement, at the stage's own ``check_setup``.

.. figure:: top-place-1.png

   Cell density after global placement. Partitions 0 to 3 form the west column from
   north to south, and 4 to 7 the mirrored east column. Most of the top's cells went
   into the channels between partition rows, not into the strips along the die edges.

Cause and fix
-------------

``check_setup`` listed three inputs without a delay and 58 unconstrained endpoints::

    Warning: There are 3 input ports missing set_input_delay.
      hresetn
      rst_n
      trst_n
    Warning: There are 58 unconstrained endpoints.
      ch0_req_addr[0]
      ...
      ch7_req_len[0]
      u_core_reset_sync.meta_q$_DFF_P_/D
      u_fabric_reset_sync.meta_q$_DFF_P_/D

The three resets carried only ``set_max_delay`` and ``set_false_path -hold``, and
without an arrival at the port OpenSTA timed nothing from them. They now also take a
zero input delay, so the bound applies.

The 56 channel outputs are bits that the partition ties to a constant (request
addresses are 64-byte aligned, the lengths are 127 and 1), and synthesis removed
their flops. The partition's timing view gives these pins no arc. They remain
unconstrained at the top, and the top's placement now lists them and goes on,
while the partition's placement still stops on any finding.

A crossing check of this database (``signoff run --only crossings`` on a copy of
the configuration that names the partition's views) also showed that
``set_case_analysis`` on the driver of the ``test_mode`` net did not hold the reset
bypass. Synthesis feeds the bypass multiplexers from the TESTCTL flop's inverted
output through a buffer, beside the inverter that drives ``test_mode``. The case
value is now set on that flop's output, and the crossing check then passed 17 of
17 items.

Timing after global placement
-----------------------------

Slow corner, func mode, ideal clocks, no repair::

    worst slack max -2585.75
    tns max -5332.58

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Cause
   * - ``tdi`` to ``u_tap.tdo`` (falling-edge flop)
     - -2585.7
     - ``tdi`` passes the top segment and all eight partition segments combinationally
       before the TDO flop, inside the half period after the 10 ns input delay
   * - ``u_job_queue.grant[6]`` to ``u_job_queue.job_done_page[16]``
     - -104.9
     - the completion arbiter selects the eight partitions' completion words across
       the die in one cycle, through ten buffers
   * - ``haddr[1]`` to ``u_ahb_regs.hrdata[6]``
     - +722.6
     - AHB-Lite read multiplexer

The first two need changes in the RTL. Hold, overflow and
the clock tree were not reached.
