partition-route-10: hold swapped to a slower threshold after routing
===================================================================

The frozen RTL at 8 threads, restarted at the repair after routing from
partition-route-9's routed database (placement, tree, global route and detailed route
are that run's), with one change: the ECO stage, after its setup swaps, swaps the data
cells on the worst hold path of each endpoint with less than 10 ps of hold to the next
slower threshold (SLVT to LVT, LVT to RVT), keeping a swap only where the cell's output
keeps the stage's 20 ps setup margin and the endpoint's hold grows
(``flow/scripts/hold_swap.tcl``, ``::eco_hold_swap_margin`` in
``flow/rpe_partition/eco_settings.tcl``). partition-route-9's sign-off read hold 1.06 ps
short at the fast corner at ``ch_rd_data[131]`` into ``u_fill_drain.read_data[131]``,
where the flow's extraction read +4.3 ps: 5.4 ps apart on that path. A swap keeps the
footprint and pins, so the routed wires stand.

The first attempt stopped with an assertion in OpenSTA's path properties: a path object
read after ``replace_cell`` had changed the timing graph. The script now reads each
path's pins before it swaps anything.

Flow figures
------------

From ``build/flow/rpe_partition/5_eco.log`` and ``6_final.log``:

- port skew as in partition-route-9 (slow +22.3/-37.7 ps, fast +36.0/-26.8 ps after 19
  clock-cell swaps), no slew miss, 11 setup swaps;
- hold swap: 4 endpoints under 10 ps; ``wire5936`` (on the ``ch_rd_data[131]`` path)
  went from SLVT to LVT and then to RVT, taking that endpoint from +4.33 to +9.03 ps
  with its setup from 331.1 to 311.6 ps, and ``place1658`` (into
  ``u_meta_bank0.u_macro/we_in``) from LVT to RVT, +5.19 to +8.55 ps. The other two
  endpoints kept their +5.4 ps: no cell on their paths had a slower threshold that
  raised their hold;
- 32 threshold swaps in all, no cell added or moved; final extraction: setup +20.1 ps,
  hold +5.4 ps, TNS 0;
- 58% utilization (11,061 um2 of cells and macros), as partition-route-9.

The GDS, pictures and views were written from this run's final database; the first
whole sign-off run on it was stopped when its LVS group found two swapped cells and
ten fill cells out of place in the GDS, which had been left from partition-route-9
(``make abstract-partition`` rebuilds the views but not the GDS). The GDS was written
again (``make final-partition``) and the run below started afresh.

.. figure:: partition-route-10.png

   Cell density of the final database (fill left out), with the ten SRAMs in green.

.. figure:: partition-route-10-gds.png

   The GDS from M3 up.

Sign-off
--------

``signoff run signoff/rpe_partition.toml -j 5 --record``, whole run, on this database:
**SIGNOFF PASS rpe_partition: 29 passed**; not applicable: frozen, antenna, rebuilt,
levels, record. The figures went to ``runs/signoff.csv``.

Slack, worst of each kind over the five modes (func, bist and tap alike; shift and
capture at the tester's 10 ns):

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ps)
     - output setup (ps)
     - hold (ps)
     - output hold (ps)
   * - SS
     - +28.5 (+599.3 in shift and capture)
     - +5.6 (``ch_wr_data[236]``)
     - +16.1
     - +70.7
   * - TT
     - +184.0
     - +134.2
     - +20.7
     - +49.5
   * - FF
     - +265.0
     - +206.9
     - +3.6 (``ch_rd_data[131]``; +3.8 in shift)
     - +36.9

The other groups: electrical 31 of 31 (every slew, capacitance limit met), clocks 40 of
40 (port skew within 50 ps at every corner), IR, DRC (45 of 221 windows, as the deck
draws them), LVS, routing, gatesim, rtl, equiv, mutants (two survivors, under the
bound), faults 13 of 13, coverage, crossings, power 58.24 mW.

The global-route stage's script (``flow/scripts/grt.tcl``) gained, after this
database's global route was made, a hold repair by mode that only a level with
``::grt_hold_by_mode`` set runs (the top); with it unset, as in the partition, the stage
runs the same commands as before, so the stage's stamp was renewed without running the
stage again.
