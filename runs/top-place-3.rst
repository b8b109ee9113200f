top-place-3: placement of sayama_rpe with the partition's tied outputs stated
============================================================================

The top's constraints now state the values of the partition outputs that the
partition ties (``ch_req_addr[5:0]`` and ``job_done_status[1]`` low,
``ch_req_len[0]`` high), since the partition's timing views give a tied pin no
arc. The stage's ``check_setup`` then found nothing, so the placement stage
again stops on any finding at both levels. The partition views are those of
partition-place-3. Figures are at the slow corner with the func constraints,
ideal clocks and placement parasitics.

.. figure:: top-place-3.png

   Cell density after detailed placement, with the partitions in their two columns.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-2
     - top-place-3
   * - unconstrained endpoints (``check_setup``)
     - 56
     - 0
   * - setup WNS, ``tck`` (ps)
     - -2701.0
     - -2432.4
   * - setup WNS, ``clk`` (ps)
     - -61.0
     - -127.3
   * - setup TNS, all clocks (ps)
     - -4643.1
     - -3181.6
   * - endpoints failing setup after repair
     - not counted
     - 13
   * - hold WNS before the clock tree (ps)
     - +29.8
     - +20.8
   * - global-route overflow after 10 extra iterations (GCells)
     - 820, on M3
     - 820, on M3

The two runs differ only in the case analysis, yet the worst ``clk`` path moved
from the ``META_BASE`` copies to the completion arbiter. Both path families cross
the die in one cycle from the channels in the middle of the die, and their slack
follows where the placer puts them::

      0.0 ^ u_job_queue.grant[7]$_SDFF_PN0_/CLK (SDFHx4_ASAP7_75t_SL)
    256.3 ^ place6970/Y (BUFx24_ASAP7_75t_SL)
    387.1 v _20900_/Y (OAI22x1_ASAP7_75t_SL)
    610.7 v place5907/Y (BUFx16f_ASAP7_75t_SL)
    836.4 v _20908_/Y (OR5x2_ASAP7_75t_SL)
   1073.7 v u_job_queue.job_done_gen[5]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
                 -127.3   slack (VIOLATED)

Ten of the 13 failing endpoints are the arbiter's ``job_done_page`` and
``job_done_gen`` registers. Two are bits of ``u_job_queue.skid_entry`` (down to
-2.5 ps), and one is ``u_tap.tdo``, at the end of the unregistered ``tdi`` chain
of top-place-1.

Not checked
-----------

As in top-place-2: the overflow was not located, and hold, the clock tree,
routing and the modes other than func were not run in the flow.
