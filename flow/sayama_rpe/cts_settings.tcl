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

# Useful skew between the levels, within the 60 ps that the partitions' port budgets allow (specification,
# Timing budgets). On top-route-7's final database (flow extraction, setup at the slow corner and hold at the
# fast) the partitions' port paths leaned one way: partition 4's inputs -26.2 ps of setup with its outputs at
# +71.4, partition 5's -17.5 and +64.5, partition 3's outputs -16.4 with its inputs at +64.7, and the outputs
# of partitions 2, 1 and 0 at +0.1, +1.6 and +15.2 with their inputs at +48.2, +37.1 and +30.9. A partition
# clocked s ps later gains s on its inputs' setup and its outputs' hold and loses s on the others. Each offset
# below is the one that tree stage reached (-3.1, +7.2, -5.2, +8.3, 0, -3.8, +18.8 and +15.0 ps from the goal)
# moved by about half of the difference between its inputs' and outputs' setup, held for partitions 4 and 5 to
# what their inputs' hold slack (+35.5 and +40.8 ps) allows; partitions 6 and 7 keep theirs, which
# check_clocks.py already read over 60 ps on that database (+64.5 and +71.9 ps, with every partition between
# +46.8 and +71.9 ps, since it counts all of a partition's registers, whose mean is later than that of the
# port registers that the balance counts).
set ::trunk_target_skew {
  g_part[0].u_part -11
  g_part[1].u_part -11
  g_part[2].u_part -29
  g_part[3].u_part -32
  g_part[4].u_part 35
  g_part[5].u_part 28
  g_part[6].u_part 19
  g_part[7].u_part 15
}
