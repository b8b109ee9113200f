# The top's clk tree, in two tiers. Its own registers lie in the channels between the partitions, which block
# every routing layer that the top uses, and the tree builder's H-tree over the whole die put branch buffers on
# partitions' edges and ran leaf wires across them and back: in top-route-6 one leaf net of 129 um after a
# 124 um branch (clkbuf_6_39__f_clk) clocked ten registers 170 ps after their neighbours at the fast corner,
# the top's own registers spread over 390 ps there, and sign-off read hold 87.2 ps short from the ports and
# setup 91.8 ps short at the partitions' outputs, whose port registers came 125 ps after the mean.
#
# So the registers are grouped by the free cell of the floorplan that holds them, and each group gets a tap
# buffer with a tree of the builder's own under it, which stays inside that cell. The taps and the partitions'
# clk pins are the trunk's targets: a tree of repeaters along the channels' centre lines (lanes) from the clk
# port, buffered every 80 um and at its branches, shares its path to each target as far as the lanes allow;
# each target is then delayed at its input until its registers' mean arrival (for a partition, its pin's
# arrival plus the insertion that the partition's view stage measured) is within the tolerance of the latest.

set trunk_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
# a delay buffer moves an arrival by about 25 ps at the slow corner, so the window is wider than that
set trunk_tolerance 20.0
# intended offsets of targets from the goal in ps, by instance name; a positive offset clocks the target later
# (flow/sayama_rpe/cts_settings.tcl sets them for the partitions whose port paths lean one way)
if {![info exists ::trunk_target_skew]} {
  set ::trunk_target_skew {}
}
proc trunk_skew {name} {
  set plain [string map {\\ {}} $name]
  if {[dict exists $::trunk_target_skew $plain]} {
    return [dict get $::trunk_target_skew $plain]
  }
  return 0.0
}
# A partition's offset is what its port paths were given, so its window is narrower: a delay buffer moves an
# arrival by 25 to 27 ps, and a window of 14 ps either way still holds one step. After 30 rounds the partitions
# take the common window, so that a step that overshoots both ways cannot stop the stage.
set trunk_partition_tolerance 14.0
# the slack in um by which the trunk's stem to its hub may lengthen the furthest target's path (trunk_hub_tree);
# empty builds the shortest-path tree from the port
if {![info exists ::trunk_hub_slack_um]} {
  set ::trunk_hub_slack_um ""
}

proc trunk_partition_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "rpe_partition"} {
      dict set pins [$inst getName] [$inst findITerm clk]
    }
  }
  if {[dict size $pins] != 8} {
    error "found [dict size $pins] partition clk pins, not 8"
  }
  return $pins
}

# Before the main tree, sourced by flow/scripts/cts.tcl: the partitions leave the clock net, the top's own clk
# sinks go onto a tap for each free cell of the floorplan, and the builder is given the taps' nets and the other
# clocks' roots, so that it builds a tree under each tap and for the other clocks, but none above the taps.
proc trunk_detach {block} {
  set pins [trunk_partition_pins $block]
  set root [[dict get $pins [lindex [dict keys $pins] 0]] getNet]
  dict for {name pin} $pins {
    $pin disconnect
  }
  lassign [trunk_floorplan $block] free upright across
  set nets {}
  foreach {tap net} [trunk_make_taps $block $free] {
    lappend nets $net
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      if {$name eq "clk"} {
        continue
      }
      set net [[$block findBTerm $name] getNet]
      lappend nets [$net getName]
      # a clock's inverted branch is a root of its own once the nets are named
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
          lappend nets [[[[$iterm getInst] findITerm Y] getNet] getName]
        }
      }
    }
  }
  lappend ::cts_extra_args -clk_nets [lsort -unique $nets]
  return $root
}

# a buffer of the trunk at a point of the core, driven from input
proc trunk_buffer {block master name x y input} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set core [$block getCoreArea]
  set x [expr {min(max(int($x), [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(int($y), [$core yMin]), [$core yMax] - 2000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# a pin of a block instance, at the instance's edge
proc trunk_pin_point {inst name} {
  set iterm [$inst findITerm $name]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set box [$inst getBBox]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - 3 * $dbu : [$box xMax] + 2 * $dbu}]
  return [list $x $y]
}

# a buffer in front of a load pin, beside it
proc trunk_delay_pin {block iterm name} {
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $::trunk_buffer_master $name]
  set delayed [odb::dbNet_create $block "${name}_net"]
  $delayed setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $iterm connect $delayed
  lassign [$iterm getAvgXY] found x y
  set inst [$iterm getInst]
  set dbu [$block getDbUnitsPerMicron]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - 3 * $dbu : [$box xMax] + $dbu}]
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
}

# a buffer between a clock net and every load on it but one
proc trunk_delay_net {block net name kept} {
  set buffer [odb::dbInst_create $block $::trunk_buffer_master $name]
  set delayed [odb::dbNet_create $block "${name}_net"]
  $delayed setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne $kept} {
      $iterm disconnect
      $iterm connect $delayed
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  set box [[lindex [$net getBTerms] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# mean slow-corner arrival at the clock pins of the top's own registers of a clock
proc trunk_mean_register_arrival {block clock} {
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(SDF|DFF|DLL)} [$master getName]] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/CLK"]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "no register of $clock found"
  }
  return [expr {$total / $count}]
}

# The tester drives clk and hclk in phase in shift and capture, where the chain hops and the crossings between
# the two trees are timed as synchronous, so hclk's tree is delayed at its port to the mean of clk's registers,
# which the trunk's balance put 750 ps after hclk's (a trial of the top on the partition's clock-tree views).
proc trunk_align_clock {block clock reference} {
  set net [[$block findBTerm $clock] getNet]
  set added 0
  for {set round 0} {$round < 20} {incr round} {
    estimate_parasitics -placement
    set offset [expr {[trunk_mean_register_arrival $block $clock] - [trunk_mean_register_arrival $block $reference]}]
    puts [format "%s registers %+.1f ps from the mean of %s's" $clock $offset $reference]
    if {$offset > -$::trunk_tolerance} {
      puts "$clock delayed by $added buffers at its port"
      return $added
    }
    for {set k 0} {$k < max(1, int(-$offset / 40))} {incr k} {
      trunk_delay_net $block $net "clkbuf_${clock}_delay_[incr added]" ""
    }
  }
  error "$clock did not come within $::trunk_tolerance ps of $reference in 20 rounds"
}


# The floorplan's free cells: the core cut at every partition edge, the pieces that no partition covers; and its
# lanes, the centre lines of the bands of cells free over the core's whole height (upright lanes) or width.
proc trunk_floorplan {block} {
  set core [$block getCoreArea]
  set boxes {}
  set xs [list [$core xMin] [$core xMax]]
  set ys [list [$core yMin] [$core yMax]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set free {}
  set column_free {}
  set row_free {}
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set x0 [lindex $xs $i]
      set x1 [lindex $xs [expr {$i + 1}]]
      set y0 [lindex $ys $j]
      set y1 [lindex $ys [expr {$j + 1}]]
      set cx [expr {($x0 + $x1) / 2}]
      set cy [expr {($y0 + $y1) / 2}]
      set covered 0
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$cx > $bx0 && $cx < $bx1 && $cy > $by0 && $cy < $by1} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend free [list $x0 $y0 $x1 $y1]
      } else {
        dict set column_free $i 0
        dict set row_free $j 0
      }
    }
  }
  set upright {}
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    if {![dict exists $column_free $i]} {
      lappend upright [list [lindex $xs $i] [lindex $xs [expr {$i + 1}]]]
    }
  }
  set across {}
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    if {![dict exists $row_free $j]} {
      lappend across [list [lindex $ys $j] [lindex $ys [expr {$j + 1}]]]
    }
  }
  if {[llength $upright] == 0 || [llength $across] == 0} {
    error "the floorplan has no lane across the core in one direction or both"
  }
  return [list $free $upright $across]
}

# the tap groups: the clk sinks still on the port's net, by the free cell that holds them, each cell's group on a
# tap buffer at the group's median point, kept a micron inside the cell; returns {tap net name ...}
proc trunk_make_taps {block free} {
  set root [[$block findBTerm clk] getNet]
  set groups {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set best -1
    set best_gap 1e30
    set k 0
    foreach cell $free {
      lassign $cell x0 y0 x1 y1
      set gap [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
      if {$gap < $best_gap} {
        set best $k
        set best_gap $gap
      }
      incr k
    }
    dict lappend groups $best [list $iterm $x $y]
  }
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set taps {}
  set index 0
  dict for {cell members} $groups {
    lassign [lindex $free $cell] x0 y0 x1 y1
    set xs [lsort -integer [lmap member $members {expr {int([lindex $member 1])}}]]
    set ys [lsort -integer [lmap member $members {expr {int([lindex $member 2])}}]]
    set x [lindex $xs [expr {[llength $xs] / 2}]]
    set y [lindex $ys [expr {[llength $ys] / 2}]]
    set x [expr {min(max($x, $x0 + $dbu), $x1 - $dbu - [$master getWidth])}]
    set y [expr {min(max($y, $y0 + $dbu), $y1 - $dbu - [$master getHeight])}]
    set name "clkbuf_tap_[incr index]"
    set tap [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "clknet_tap_$index"]
    $net setSigType CLOCK
    [$tap findITerm A] connect $root
    [$tap findITerm Y] connect $net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    lappend taps $name [$net getName]
    puts [format "trunk: %s drives %d clk sinks of the cell at (%.1f, %.1f)-(%.1f, %.1f)" $name [llength $members] \
      [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  }
  return $taps
}

# the trunk's targets, {name iterm}: each partition's clk pin and each tap's input
proc trunk_targets {block} {
  set targets [trunk_partition_pins $block]
  foreach inst [$block getInsts] {
    if {[string match clkbuf_tap_* [$inst getName]]} {
      dict set targets [$inst getName] [$inst findITerm A]
    }
  }
  return $targets
}

# the point of a lane that a target or the port joins, and the straight stub to it: along an upright lane whose
# band holds the point's x, or an across lane whose band holds its y, whichever is nearer
proc trunk_lane_point {x y upright across} {
  set best ""
  set best_gap 1e30
  foreach band $upright {
    lassign $band x0 x1
    set lane [expr {($x0 + $x1) / 2}]
    set gap [expr {abs($x - $lane) + ($x >= $x0 && $x <= $x1 ? 0 : 1e9)}]
    if {$gap < $best_gap} {
      set best [list $lane $y]
      set best_gap $gap
    }
  }
  foreach band $across {
    lassign $band y0 y1
    set lane [expr {($y0 + $y1) / 2}]
    set gap [expr {abs($y - $lane) + ($y >= $y0 && $y <= $y1 ? 0 : 1e9)}]
    if {$gap < $best_gap} {
      set best [list $x $lane]
      set best_gap $gap
    }
  }
  if {$best_gap >= 1e9} {
    error "no lane reaches the point ($x, $y) in a straight line"
  }
  return $best
}

# shortest paths over the lanes' graph from one node: its distances and each node's parent towards it
proc trunk_paths {edges from} {
  set distance [dict create $from 0]
  set parent [dict create]
  set open [list $from]
  set done [dict create]
  while {[llength $open]} {
    set best ""
    foreach point $open {
      if {$best eq "" || [dict get $distance $point] < [dict get $distance $best]} {
        set best $point
      }
    }
    set open [lsearch -all -inline -not -exact $open $best]
    dict set done $best 1
    if {![dict exists $edges $best]} {
      continue
    }
    foreach edge [dict get $edges $best] {
      lassign $edge next length
      set through [expr {[dict get $distance $best] + $length}]
      if {[dict exists $done $next]} {
        continue
      }
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        if {![dict exists $distance $next]} {
          lappend open $next
        }
        dict set distance $next $through
        dict set parent $next $best
      }
    }
  }
  return [list $distance $parent]
}

# A trunk with a shared stem (::trunk_hub_slack_um, set in the level's cts_settings.tcl; empty leaves the
# shortest-path tree from the port). The tree from the port shares no more than its root buffer between the
# top's registers in the west and the partitions in the east, so a register-to-register path between two of its
# branches gets no reconvergence credit for the derates on its clock paths. The trunk therefore runs from the
# port to a hub, the lane node furthest from the port from which the furthest target is reached within the slack
# of the port's own furthest path, and from there along the shortest paths from the hub; every target then
# shares the stem to the hub. A port path whose budget counts from a reference register's clock gets no
# reconvergence credit either way.
proc trunk_hub_tree {edges root_point distance targets slack} {
  set longest 0
  foreach target $targets {
    set longest [expr {max($longest, [dict get $distance $target])}]
  }
  set hub $root_point
  set hub_distance 0
  foreach node [lsort [dict keys $distance]] {
    set stem [dict get $distance $node]
    if {$stem <= $hub_distance} {
      continue
    }
    lassign [trunk_paths $edges $node] from_node
    set reach 0
    foreach target $targets {
      if {![dict exists $from_node $target]} {
        set reach 1e30
        break
      }
      set reach [expr {max($reach, [dict get $from_node $target])}]
    }
    if {$stem + $reach <= $longest + $slack} {
      set hub $node
      set hub_distance $stem
    }
  }
  lassign [trunk_paths $edges $hub] from_hub towards_hub
  # the tree towards the hub, with the stem from the port to the hub turned round
  set parent $towards_hub
  set chain [list $root_point]
  set at $root_point
  while {$at ne $hub} {
    set at [dict get $towards_hub $at]
    lappend chain $at
  }
  dict unset parent $root_point
  for {set k 1} {$k < [llength $chain]} {incr k} {
    dict set parent [lindex $chain $k] [lindex $chain [expr {$k - 1}]]
  }
  set farthest 0
  foreach target $targets {
    set farthest [expr {max($farthest, [dict get $from_hub $target])}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "trunk: hub at (%.1f, %.1f) um, stem %.1f um from the port, furthest target %.1f um beyond it (shortest from the port %.1f um)" \
    [expr {double([lindex [split $hub ,] 0]) / $dbu}] [expr {double([lindex [split $hub ,] 1]) / $dbu}] \
    [expr {double($hub_distance) / $dbu}] [expr {double($farthest) / $dbu}] [expr {double($longest) / $dbu}]]
  return $parent
}

# The trunk after the tree builder: the taps leave the port's net, a root buffer at the port drives a tree along
# the lanes, which is the shortest-path tree over the lanes' crossings and the points where the targets join
# them; repeaters stand every step along it and at each branch, and each target hangs on the lane point nearest
# to it. A second tree-builder run in the same session stopped on its buffer characterization (CTS-0065), so
# the trunk is built here.
proc trunk_build {block {root ""}} {
  lassign [trunk_floorplan $block] free upright across
  set dbu [$block getDbUnitsPerMicron]
  set ::trunk_step [expr {80 * $dbu}]
  set port [$block findBTerm clk]
  set root_net [$port getNet]
  set targets [trunk_targets $block]
  dict for {name iterm} $targets {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  set box [$port getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set core [$block getCoreArea]
  set port_x [expr {min(max($port_x, [$core xMin]), [$core xMax])}]
  set port_y [expr {min(max($port_y, [$core yMin]), [$core yMax])}]

  # the graph's nodes: lane crossings, the port's lane point and each target's
  set points [dict create]
  foreach v $upright {
    foreach h $across {
      dict set points "[expr {([lindex $v 0] + [lindex $v 1]) / 2}],[expr {([lindex $h 0] + [lindex $h 1]) / 2}]" {}
    }
  }
  set root_point [join [trunk_lane_point $port_x $port_y $upright $across] ,]
  dict set points $root_point {}
  set attach {}
  dict for {name iterm} $targets {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [trunk_pin_point [$iterm getInst] [[$iterm getMTerm] getName]] x y
    } else {
      lassign [[$iterm getInst] getLocation] x y
    }
    set point [join [trunk_lane_point $x $y $upright $across] ,]
    dict set points $point {}
    dict lappend attach $point [list $name $iterm $x $y]
  }
  # edges between neighbouring nodes on each lane
  set edges [dict create]
  foreach v $upright {
    set lane [expr {([lindex $v 0] + [lindex $v 1]) / 2}]
    set on {}
    foreach point [dict keys $points] {
      lassign [split $point ,] x y
      if {$x == $lane} {
        lappend on $y
      }
    }
    set on [lsort -integer -unique $on]
    for {set k 0} {$k < [llength $on] - 1} {incr k} {
      set a "$lane,[lindex $on $k]"
      set b "$lane,[lindex $on [expr {$k + 1}]]"
      set length [expr {[lindex $on [expr {$k + 1}]] - [lindex $on $k]}]
      dict lappend edges $a [list $b $length]
      dict lappend edges $b [list $a $length]
    }
  }
  foreach h $across {
    set lane [expr {([lindex $h 0] + [lindex $h 1]) / 2}]
    set on {}
    foreach point [dict keys $points] {
      lassign [split $point ,] x y
      if {$y == $lane} {
        lappend on $x
      }
    }
    set on [lsort -integer -unique $on]
    for {set k 0} {$k < [llength $on] - 1} {incr k} {
      set a "[lindex $on $k],$lane"
      set b "[lindex $on [expr {$k + 1}]],$lane"
      set length [expr {[lindex $on [expr {$k + 1}]] - [lindex $on $k]}]
      dict lappend edges $a [list $b $length]
      dict lappend edges $b [list $a $length]
    }
  }
  # shortest paths from the port's lane point
  lassign [trunk_paths $edges $root_point] distance parent
  if {$::trunk_hub_slack_um ne ""} {
    set parent [trunk_hub_tree $edges $root_point $distance [dict keys $attach] [expr {$::trunk_hub_slack_um * $dbu}]]
  }
  # the tree: only the branches that lead to a target
  set children [dict create]
  foreach point [dict keys $attach] {
    if {![dict exists $distance $point]} {
      error "no lane path from the clk port to the target point $point"
    }
    set at $point
    while {[dict exists $parent $at]} {
      set up [dict get $parent $at]
      if {[lsearch -exact [expr {[dict exists $children $up] ? [dict get $children $up] : {}}] $at] < 0} {
        dict lappend children $up $at
      }
      set at $up
    }
  }
  set ::trunk_buffers 0
  lassign [split $root_point ,] rx ry
  set net [trunk_buffer $block BUFx12_ASAP7_75t_SL clkbuf_trunk_root $port_x $port_y $root_net]
  set run [expr {abs($rx - $port_x) + abs($ry - $port_y)}]
  trunk_walk $block $root_point $net $run $children $attach
  puts "trunk: $::trunk_buffers repeaters from the clk port to [dict size $targets] targets"
}

# the repeaters are SLVT: the trunk's path to the furthest partition runs about 830 um, and every port budget of
# the top counts from a clock latency that the derates stretch by a tenth between launch and capture
proc trunk_repeater {block x y net} {
  return [trunk_buffer $block BUFx12_ASAP7_75t_SL "clkbuf_trunk_[incr ::trunk_buffers]" $x $y $net]
}

# from a node of the tree, whose net has run dbu of wire since its driver: a buffer at a branch, the targets that
# join here, and repeaters every step along each branch
proc trunk_walk {block point net run children attach} {
  lassign [split $point ,] x y
  set branches [expr {[dict exists $children $point] ? [dict get $children $point] : {}}]
  set leaves [expr {[dict exists $attach $point] ? [dict get $attach $point] : {}}]
  if {[llength $branches] + [llength $leaves] > 1 && $run > $::trunk_step / 4} {
    set net [trunk_repeater $block $x $y $net]
    set run 0
  }
  foreach leaf $leaves {
    lassign $leaf name iterm tx ty
    if {$run + abs($tx - $x) + abs($ty - $y) > $::trunk_step} {
      set leaf_net [trunk_repeater $block $x $y $net]
    } else {
      set leaf_net $net
    }
    $iterm connect $leaf_net
  }
  foreach next $branches {
    lassign [split $next ,] nx ny
    set length [expr {abs($nx - $x) + abs($ny - $y)}]
    set branch_net $net
    set along [expr {$::trunk_step - $run}]
    set last 0
    while {$along < $length} {
      set px [expr {$x + ($nx - $x) * $along / $length}]
      set py [expr {$y + ($ny - $y) * $along / $length}]
      set branch_net [trunk_repeater $block $px $py $branch_net]
      set last $along
      set along [expr {$along + $::trunk_step}]
    }
    set next_run [expr {$last > 0 ? $length - $last : $run + $length}]
    trunk_walk $block $next $branch_net $next_run $children $attach
  }
}

# the mean arrival at the clk registers under each tap, less the arrival at the tap's input
proc trunk_tap_insertion {block tap} {
  set inst [$block findInst $tap]
  set start [get_property [get_pins "$tap/A"] arrival_max_rise]
  set pending [list [[$inst findITerm Y] getNet]]
  set total 0.0
  set count 0
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(SDF|DFF|DLL)} $master]} {
        set total [expr {$total + [get_property [get_pins "[$load getName]/CLK"] arrival_max_rise]}]
        incr count
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend pending [[$load findITerm Y] getNet]
      }
    }
  }
  if {$count == 0} {
    error "no clk register under $tap"
  }
  return [expr {$total / $count - $start}]
}

# each target's registers' mean arrival at the slow corner: a partition's pin arrival plus its view's insertion,
# a tap's input arrival plus its tree's
proc trunk_target_arrivals {block targets insertion} {
  set arrivals {}
  dict for {name iterm} $targets {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set arrival [expr {[get_property [get_pins "$name/clk"] arrival_max_rise] + $insertion}]
    } else {
      set arrival [expr {[get_property [get_pins "$name/A"] arrival_max_rise] + [trunk_tap_insertion $block $name]}]
    }
    dict set arrivals $name $arrival
  }
  return $arrivals
}

# the delay buffer that drives a target's pin, if the balance put one there, is taken out
proc trunk_undelay_pin {block iterm} {
  set net [$iterm getNet]
  set driver ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [$candidate getInst]
    }
  }
  if {$driver eq "" || ![string match clkbuf_trunk_delay_* [$driver getName]]} {
    return 0
  }
  set feed [[$driver findITerm A] getNet]
  $iterm disconnect
  $iterm connect $feed
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  return 1
}

# The balance, on the placement estimate at the tree stage or on global-route parasitics inside an incremental
# route. The goal is the latest arrival among the targets that have no delay buffer; an early target gets as
# many buffers as bring it nearest the goal, a late one that has a buffer loses one, until every target is
# within the tolerance. Measured against the latest target instead, each buffer's overshoot made a new latest,
# and the goal climbed by 5 ps a round for 28 rounds in a trial on top-route-6's placement. A target with an
# intended offset is balanced to the goal plus that offset, and the report gives each target's distance from it.
proc trunk_balance {block insertion {parasitics placement}} {
  set targets [trunk_targets $block]
  set delays [dict create]
  dict for {name iterm} $targets {
    dict set delays $name 0
  }
  set step 26.0
  set added 0
  set removed 0
  for {set round 0} {$round < 40} {incr round} {
    estimate_parasitics -$parasitics
    # each arrival less its intended offset, so that the goal and the window are those of the offsets
    set arrivals {}
    dict for {name arrival} [trunk_target_arrivals $block $targets $insertion] {
      dict set arrivals $name [expr {$arrival - [trunk_skew $name]}]
    }
    set free {}
    dict for {name arrival} $arrivals {
      if {[dict get $delays $name] == 0} {
        lappend free $arrival
      }
    }
    set goal [tcl::mathfunc::max {*}[expr {[llength $free] ? $free : [dict values $arrivals]}]]
    set outside 0
    set report {}
    dict for {name arrival} $arrivals {
      set offset [expr {$arrival - $goal}]
      lappend report [format "%s %+.1f" $name $offset]
      set tolerance $::trunk_tolerance
      if {[[[[dict get $targets $name] getInst] getMaster] isBlock] && $round < 30} {
        set tolerance $::trunk_partition_tolerance
      }
      if {$offset < -$tolerance} {
        incr outside
        for {set k 0} {$k < max(1, round(-$offset / $step))} {incr k} {
          trunk_delay_pin $block [dict get $targets $name] "clkbuf_trunk_delay_[incr ::trunk_delays]"
          dict incr delays $name
          incr added
        }
      } elseif {$offset > $tolerance && [dict get $delays $name] > 0} {
        incr outside
        if {[trunk_undelay_pin $block [dict get $targets $name]]} {
          dict incr delays $name -1
          incr removed
        }
      }
    }
    puts [format "trunk round %d on %s parasitics: goal %.1f ps, %s" $round $parasitics $goal [join $report ", "]]
    if {$parasitics eq "global_routing"} {
      detailed_placement
    }
    if {$outside == 0} {
      puts "trunk balanced: $added delay buffers put in, $removed taken out"
      if {$parasitics ne "global_routing"} {
        trunk_align_clock $block hclk clk
        # The port budgets and the scan_in ports' early arrival count from the mean clock arrival, which the
        # SDC read before the trunk was built put some 400 ps early at the fast corner (a hold miss of 357.0 ps
        # at scan_in[0] in a trial), so the SDC is read again; scan_en stays free for the repairs that follow.
        read_sdc $::env(SDC_FILE)
        set_propagated_clock [all_clocks]
        unset_case_analysis [get_ports scan_en]
      }
      return $added
    }
  }
  error "the trunk's targets did not come within $::trunk_tolerance ps of the goal in 40 rounds"
}
set ::trunk_delays 0

# the balance again on global-route parasitics, inside an incremental route of its own (flow/scripts/grt.tcl)
proc trunk_rebalance {block insertion} {
  global_route -start_incremental
  trunk_balance $block $insertion global_routing
  global_route -end_incremental
}
