# the partition's repair after routing, sourced by flow/scripts/eco.tcl

# sign-off read partition-route-6's output paths 12.9 ps below the flow (+5.7 ps in the flow, -7.2 ps at
# ch_wr_data[235] at sign-off), so setup is swapped to a margin above that. The gap was later traced to the port
# budgets' reference register, which this stage names before its extraction is read, and sign-off after
# (runs/top-route-11.rst: partition-route-11's final report read setup +20.10 ps that way and +6.24 ps with
# the SDC read after the extraction, where sign-off read +5.6 ps); the partition keeps this order and margin,
# with which it was closed.
set ::eco_setup_margin 20

# partition-route-6 missed the port registers' 50 ps bound by 18.3 ps at the slow corner: the hit port's
# response branch, behind its clock gate, came late on a 160 um leaf wire; swaps on that branch (its gate and
# twelve buffers) and at two early leaves brought the spread within +33.3 and -31.4 ps on sign-off's
# extraction of that run
set ::eco_port_skew_target 35

# partition-route-8 read 21 slew misses at the slow corner on four data nets (366.2 ps worst), left by the
# global-route stage, which now repairs again after its incremental route; what detailed routing still leaves
# is swapped to a faster threshold where hold allows
set ::eco_slew_swap_margin 5

# partition-route-9's sign-off read hold 1.06 ps short at the fast corner at ch_rd_data[131], where the flow's
# extraction read +4.3 ps for the whole partition (5.4 ps apart on that path, from the same reference register);
# endpoints under 10 ps have their data cells swapped to a slower threshold where setup keeps its margin
set ::eco_hold_swap_margin 10
