# The partitions' clk pins get a tree of their own, aimed at the arrival that puts each partition's port
# registers on the mean arrival of the top registers that face them. Built in one tree with the top's
# registers, the pins were balanced as plain sinks, and the partitions' port registers came 68 to 129 ps
# ahead of the top's (top-route-2). The builder ignores the views' clock-tree paths, so the partitions'
# insertion delay is read from the mean that the partition's view stage measured.

set trunk_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set trunk_tolerance 12.0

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
  dict for {name pin} $pins {
    $pin disconnect
  }
  return $root
}

# after the main tree: a buffer on the clk port's net feeds a tree of the partition pins alone
proc trunk_build {block root} {
  set buffer [odb::dbInst_create $block $::trunk_buffer_master clkbuf_partitions_root]
  set net [odb::dbNet_create $block clk_partitions]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  dict for {name pin} [trunk_partition_pins $block] {
    $pin connect $net
  }
  set port [lindex [$root getBTerms] 0]
  set box [$port getBBox]
  set core [$block getCoreArea]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $margin)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $margin)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  clock_tree_synthesis -clk_nets clk_partitions -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -balance_levels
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

# slow-corner arrivals on the placement estimate: the top's tree is delayed at its root while a partition
# comes late, and each early partition gets buffers at its pin until it is within the tolerance
proc trunk_balance {block insertion} {
  set pins [trunk_partition_pins $block]
  set root_buffer [$block findInst clkbuf_0_clk]
  if {$root_buffer eq "NULL"} {
    error "no root buffer clkbuf_0_clk of the top's tree"
  }
  set added 0
  for {set round 0} {$round < 40} {incr round} {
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
        lappend early $name
      }
    }
    puts [format "trunk round %d: top registers %d at %.1f ps, partitions at %s" $round $count $top_arrival [join $report ", "]]
    if {$worst_late > $::trunk_tolerance} {
      trunk_delay_pin $block [$root_buffer findITerm A] "clkbuf_top_delay_[incr added]"
    } elseif {[llength $early]} {
      foreach name $early {
        trunk_delay_pin $block [dict get $pins $name] "clkbuf_partition_delay_[incr added]"
      }
    } else {
      puts "trunk balanced with $added delay buffers"
      return $added
    }
  }
  error "the partitions' clock did not come within $::trunk_tolerance ps of the top's in 40 rounds"
}
