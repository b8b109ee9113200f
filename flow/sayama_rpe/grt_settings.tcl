# the top's global-route stage, sourced by flow/scripts/grt.tcl

# each partition's part_id pins are tied at the top, and top-route-1 and -2 drove them from tie cells up to a
# partition's width away (slew up to 4.17 ns at the slow corner); each load gets a tie of its own beside it
set ::grt_tie_repair 1

# the scan_out ports lie at the west end of the south edge, up to 355 um from the partitions' chain ends
set ::grt_port_repeat_um 80

# TESTCTL's register and its copies, held at 1 on their outputs in the 1 GHz modes (func.sdc)
set ::grt_case_free {u_tap.test_mode* 1}

# The partitions' clock trunk is balanced on the placement estimate at the tree stage. Its second balance on
# global-route parasitics (trunk_rebalance) met its tolerance in three rounds, each an incremental route, but
# the stage's electrical repair after it stopped on "[ERROR EST-0104] inconsistent parasitics state". It
# stopped there again in a session without the freed TESTCTL copies, while a session without the rebalance
# passed that step, so the rebalance is off until it can be made inside the stage's one incremental route.
set ::grt_trunk_rebalance 0

# detailed routing raised slew over the global route's estimate at 52 pins of top-route-5 (468.1 ps at
# _21252_/C, wire-dominated nets in the west strip that met the estimate with a 10% margin), so the electrical
# repair aims a quarter under the limit, as the partition's does
set ::grt_slew_margin 25

# top-route-7's hold repair here added no buffer: with scan_en free its worst endpoints were SE pins (-62.9 ps),
# whose 1 GHz setup budget keeps any buffer off them, and it ended where it began; sign-off then read hold
# misses of up to 25.4 ps on the chain hops between top registers and 50.3 ps in shift and capture at hresetn
# into u_fabric_reset_sync.meta_q, a path those modes alone time. So hold is repaired with scan_en held at 0,
# and then on the shift and capture constraints; these are read over the function's, whose hold exceptions on
# the reset ports stay in force, so that second repair takes the chain and other test-mode paths but not those.
set ::grt_hold_by_mode 1

