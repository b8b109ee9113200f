# The partitions' clk pins get a tree of their own, aimed at the arrival that puts each partition's port
# registers on the mean arrival of the top registers that face them. Built in one tree with the top's
# registers, the pins were balanced as plain sinks, and the partitions' port registers came 68 to 129 ps
# ahead of the top's (top-route-2). The builder ignores the views' clock-tree paths, so the partitions'
# insertion delay is read from the mean that the partition's view stage measured.

set trunk_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
# a delay buffer moves an arrival by about 25 ps at the slow corner, so the window is wider than that
set trunk_tolerance 20.0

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

# before the main tree: the partitions leave the clock net
proc trunk_detach {block} {
  set pins [trunk_partition_pins $block]
  set root [[dict get $pins [lindex [dict keys $pins] 0]] getNet]
  set ::trunk_root_name [$root getName]
  dict for {name pin} $pins {
    $pin disconnect
  }
  return $root
}

# after the main tree: a root buffer at the clk port and, for each partition, a chain of repeaters every 80 um
# along an L from the root to the partition's clk pin; a second tree-builder run in the same session stopped
# on its buffer characterization (CTS-0065)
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

proc trunk_build {block root} {
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {80 * $dbu}]
  set port [lindex [$root getBTerms] 0]
  set box [$port getBBox]
  set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set root_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set trunk [trunk_buffer $block BUFx12_ASAP7_75t_L clkbuf_partitions_root $root_x $root_y $root]
  set repeaters 0
  dict for {name pin} [trunk_partition_pins $block] {
    set index [regsub -all {\D} $name ""]
    set inst [$pin getInst]
    lassign [trunk_pin_point $inst clk] pin_x pin_y
    set net [trunk_buffer $block BUFx8_ASAP7_75t_L "clkbuf_partition${index}_0" $root_x $root_y $trunk]
    set length [expr {abs($pin_x - $root_x) + abs($pin_y - $root_y)}]
    set count [expr {max(1, int($length / $step))}]
    for {set k 1} {$k <= $count} {incr k} {
      set travelled [expr {$length * $k / double($count + 1)}]
      set run_x [expr {abs($pin_x - $root_x)}]
      if {$travelled <= $run_x} {
        set x [expr {$root_x + ($pin_x > $root_x ? 1 : -1) * $travelled}]
        set y $root_y
      } else {
        set x $pin_x
        set y [expr {$root_y + ($pin_y > $root_y ? 1 : -1) * ($travelled - $run_x)}]
      }
      set net [trunk_buffer $block BUFx12_ASAP7_75t_L "clkbuf_partition${index}_$k" $x $y $net]
      incr repeaters
    }
    $pin connect $net
  }
  puts "trunk: $repeaters repeaters to the eight partition clk pins"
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

# registers of the top that drive or take a partition pin, through buffers
proc trunk_boundary_registers {block direction net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {$direction eq "back" && ![$iterm isOutputSignal]} {
      continue
    }
    if {$direction eq "forward" && ![$iterm isInputSignal]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set master [[$inst getMaster] getName]
    if {$clock ne "NULL" && [regexp {^(SDF|DFF)} $master]} {
      lappend found "[$inst getName]/CLK"
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set next [$inst findITerm [expr {$direction eq "back" ? "A" : "Y"}]]
      if {[$next getNet] ne "NULL"} {
        lappend found {*}[trunk_boundary_registers $block $direction [$next getNet]]
      }
    }
  }
  return $found
}

proc trunk_mean_top_arrival {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "rpe_partition"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || $name in {clk tck scan_en test_mode} || [string match part_id* $name]} {
        continue
      }
      lappend pins {*}[trunk_boundary_registers $block [expr {[$iterm isInputSignal] ? "back" : "forward"}] $net]
    }
  }
  set total 0.0
  set count 0
  foreach name [lsort -unique $pins] {
    set pin [get_pins $name]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "no top register faces a partition"
  }
  return [list $count [expr {$total / $count}]]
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

proc trunk_delay_top {block name} {
  trunk_delay_net $block [$block findNet $::trunk_root_name] $name clkbuf_partitions_root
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

# slow-corner arrivals on the placement estimate: the top's tree is delayed at its root while a partition
# comes late, and each early partition gets buffers at its pin until it is within the tolerance
proc trunk_balance {block insertion} {
  set pins [trunk_partition_pins $block]
  set added 0
  for {set round 0} {$round < 60} {incr round} {
    estimate_parasitics -placement
    lassign [trunk_mean_top_arrival $block] count top_arrival
    set worst_late 0.0
    set early {}
    set report {}
    dict for {name pin} $pins {
      set arrival [get_property [get_pins "$name/clk"] arrival_max_rise]
      set offset [expr {$arrival + $insertion - $top_arrival}]
      lappend report [format "%s %+.1f" $name $offset]
      if {$offset > $worst_late} {
        set worst_late $offset
      }
      if {$offset < -$::trunk_tolerance} {
        lappend early [list $name $offset]
      }
    }
    puts [format "trunk round %d: top registers %d at %.1f ps, partitions at %s" $round $count $top_arrival [join $report ", "]]
    if {$worst_late > $::trunk_tolerance} {
      for {set k 0} {$k < max(1, int($worst_late / 40))} {incr k} {
        trunk_delay_top $block "clkbuf_top_delay_[incr added]"
      }
    } elseif {[llength $early]} {
      foreach entry $early {
        lassign $entry name offset
        for {set k 0} {$k < max(1, int(-$offset / 40))} {incr k} {
          trunk_delay_pin $block [dict get $pins $name] "clkbuf_partition_delay_[incr added]"
        }
      }
    } else {
      puts "trunk balanced with $added delay buffers"
      trunk_align_clock $block hclk clk
      return $added
    }
  }
  error "the partitions' clock did not come within $::trunk_tolerance ps of the top's in 60 rounds"
}


# the delay buffer that drives a partition's clk pin, if the trunk balance put one there, is taken out
proc trunk_undelay_pin {block iterm} {
  set net [$iterm getNet]
  set driver ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [$candidate getInst]
    }
  }
  if {$driver eq "" || ![string match clkbuf_partition_delay_* [$driver getName]]} {
    return 0
  }
  set feed [[$driver findITerm A] getNet]
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $feed
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  return 1
}

# The balance above reads the placement estimate, and the routed trunk came later: in top-route-4, partition 5's
# clk pin was 106 ps later at sign-off than at the tree stage, and its port registers launched 132 ps after the
# top register that the port budgets count from. On global-route parasitics, with the grid's layers and detours
# in them, a late partition loses a delay buffer at its pin, or the top's tree gains one at its root where it has
# none left, and an early one gains one, until all are within the tolerance.
proc trunk_rebalance {block insertion} {
  set pins [trunk_partition_pins $block]
  set ::trunk_root_name [[[$block findBTerm clk] getNet] getName]
  set removed 0
  set added 0
  for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -global_routing
    lassign [trunk_mean_top_arrival $block] count top_arrival
    set late {}
    set early {}
    set report {}
    dict for {name pin} $pins {
      set arrival [get_property [get_pins "$name/clk"] arrival_max_rise]
      set offset [expr {$arrival + $insertion - $top_arrival}]
      lappend report [format "%s %+.1f" $name $offset]
      if {$offset > $::trunk_tolerance} {
        lappend late $name
      } elseif {$offset < -$::trunk_tolerance} {
        lappend early $name
      }
    }
    puts [format "trunk on global route, round %d: top registers %d at %.1f ps, partitions at %s" $round $count \
            $top_arrival [join $report ", "]]
    if {[llength $late] == 0 && [llength $early] == 0} {
      puts "trunk rebalanced on global route: $removed delay buffers taken out, $added put in"
      return
    }
    global_route -start_incremental
    set top_delayed 0
    foreach name $late {
      if {[trunk_undelay_pin $block [dict get $pins $name]]} {
        incr removed
      } elseif {!$top_delayed} {
        trunk_delay_top $block "clkbuf_top_redelay_[incr added]"
        set top_delayed 1
      }
    }
    if {!$top_delayed} {
      foreach name $early {
        trunk_delay_pin $block [dict get $pins $name] "clkbuf_partition_redelay_[incr added]"
      }
    }
    detailed_placement
    global_route -end_incremental
  }
  estimate_parasitics -global_routing
  puts "trunk rebalance on global route stopped after 12 rounds outside the tolerance: $removed delay buffers taken out, $added put in"
}
