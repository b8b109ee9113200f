# the top's clock-tree stage, sourced by flow/scripts/cts.tcl

# scan_en reaches about 3,900 SE pins across the die; with it free, setup repair spent its passes on that
# 1 GHz input budget (-2,323 ps at the SE pins in a trial on the partition's clock-tree views), which only
# shift uses at the tester's 10 ns
set ::cts_scan_en_held_for_setup 1

# the last flop of a top chain drives both its lockup latch and, as a broadcast register copy, a partition
# pin whose hold needs buffers; with the latch held, hold repair stopped on that net (RSZ-3009)
set ::cts_lockups_free_for_hold 1

# the partitions' clk pins get a tree of their own, balanced against the top registers that face them
set ::cts_partition_trunk 1

# the top's registers lie in strips across a large die, and the builder left 22 wires over 151 um to the clock-net
# repair, whose buffers took up to 233 ps and skewed neighbouring registers by 150 ps (trial on the clock-tree
# views); buffers every 60 um are placed by the builder itself and balanced with the rest
set ::cts_extra_args {-distance_between_buffers 60}

# clock pins left over the slew bound take a buffer for each group of sinks, not one each (see cts.tcl)
set ::cts_cluster_slew_buffers 1

# No useful skew between the levels: every partition is balanced to the trunk's goal. top-route-8 clocked the
# partitions at offsets from it (-11, -11, -29, -32, +35, +28, +19 and +15 ps for partitions 0 to 7), read from
# top-route-7's port paths on the flow's extraction. They did not carry to sign-off: its setup at partition 4's
# inputs stayed at -35.0 ps (top-route-7: -38.9), partitions 1 to 3 came out later against the reference register,
# not earlier, partition 5's later clock cost 21.1 ps of hold at the slow corner into part_fail_q[5], and the tree
# stage's hold repair put a 106 ps hold cell on ch5_rd_valid (runs/top-route-8.rst).
set ::trunk_target_skew {}

# The trunk's stem runs from the clk port to a hub at the die's centre (189.2, 270.1 um), 452 um shared by every
# target, from which the furthest target lies 421.7 um on: the port's own furthest path (873.9 um) is not
# lengthened (flow/scripts/clock_trunk.tcl, trunk_hub_tree). Between registers under different targets the stem
# is common clock path, whose derates the reconvergence credit takes back (27.9 ps on one chain hop at the fast
# corner of this tree). The channel ports get no such credit: a port's budget counts from its reference register's
# clock arrival, and the timer credits no reconvergence between that and the capture clock (0.0 on every such
# path of the global-route reports), so for them the hub only moves arrivals. On the same placement the tree stage
# with the hub put 3 hold cells in place of 10, and every partition's inputs had +32 to +53 ps of setup and
# outputs +15 to +40 ps on the placement estimate (without it, -19.8 to +78.7 and -9.4 to +109.1).
set ::trunk_hub_slack_um 0
