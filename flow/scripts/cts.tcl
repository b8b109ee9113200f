set scripts [file dirname [info script]]
set stage_dir $::env(STAGE_DIR)
source $scripts/corners.tcl
source $scripts/checks.tcl

read_db $stage_dir/3_place.odb
source $scripts/settings.tcl
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# a level's own settings, if it has any: cts_scan_en_held_for_setup holds scan_en at 0 while setup is
# repaired, so that the 1 GHz budget of a port that only shift uses takes no repair; cts_lockups_free_for_hold
# lets hold repair buffer the nets into the lockup latches, which it refuses while they are held
set ::cts_scan_en_held_for_setup 0
set ::cts_lockups_free_for_hold 0
set ::cts_partition_trunk 0
set ::cts_extra_args {}
set ::cts_cluster_slew_buffers 0
set level_settings [file join $scripts .. $::env(LEVEL) cts_settings.tcl]
if {[file exists $level_settings]} {
  source $level_settings
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# the SRAMs leave the clock net while the tree is built, so that the builder makes no separate macro tree that
# clocks them far ahead of their registers; each gets a buffer of its own on the register tree afterwards
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[string match fakeram7_* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    dict set sram_clocks [$inst getName] [list $inst [[$pin getNet] getName]]
    $pin disconnect
  }
}

# the builder must move the lockup latches' clock pins onto the tree, so they are held again only after it
set lockups {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [string match DLLx1_* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    lappend lockups $inst
  }
}

if {$::cts_partition_trunk} {
  source $scripts/clock_trunk.tcl
  set trunk_root [trunk_detach $block]
}

# the tree on M5 wires, whose resistance is a third of the platform's clock estimate; the builder's dummy loads
# (537 cells, 63.6 um2 of the partition) are left out, and hold repair then ended 5 ps better
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -dont_use_dummy_load {*}$::cts_extra_args
if {$::cts_partition_trunk} {
  trunk_build $block $trunk_root
}
set_propagated_clock [all_clocks]
source $scripts/scan_restitch.tcl
foreach inst $lockups {
  $inst setDoNotTouch 1
}
write_db $stage_dir/4_1_tree.odb

# each SRAM on a buffer of its own beside its clock pin, driven from the net that feeds the nearest ungated leaf
# buffer of its clock, so that it is clocked with the registers that write it; hung on the leaf itself, an SRAM
# came late and slow (partition-route-4: 137.9 ps of clock slew, hold misses into wd_in)
proc clock_root_net {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    # a leaf behind a clock gate is no place for an SRAM's clock
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return gated
    }
    set net [$input getNet]
  }
}
proc drives_clock_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}
set leaves {}
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && ![drives_clock_buffer $output]} {
    lappend leaves [list $inst $output [clock_root_net $output]]
  }
}
dict for {name record} $sram_clocks {
  lassign $record sram root
  lassign [[$sram findITerm clk] getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf buffer output leaf_root
    if {$leaf_root ne $root} {
      continue
    }
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $output
    }
  }
  if {$best eq ""} {
    error "no leaf of $root found for $name"
  }
  set leaf_buffer [lindex [lsearch -inline -index 1 $leaves $best] 0]
  set feed [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_sram_[incr sram_buffers]"]
  set net [odb::dbNet_create $block "clk_sram_$sram_buffers"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  [$sram findITerm clk] connect $net
  set box [$sram getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - 2 * $dbu : [$box xMax] + $dbu}]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts [format "%s clocked from %s beside it, fed from %s" $name [$buffer getName] [$feed getName]]
}
if {[llength $leaves] == 0 && [dict size $sram_clocks] > 0} {
  error "the tree has no leaf buffers"
}

# the port budgets count from the tree's mean arrival once it is built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# scan_en is free here so that the shift paths get hold repair; the modes hold it by case analysis at sign-off
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_clock_nets
if {$::cts_partition_trunk} {
  set clock_file [open $::env(PARTITION_VIEWS)/rpe_partition_slow.clock]
  lassign [gets $clock_file] clock_name port_registers insertion
  close $clock_file
  trunk_balance $block $insertion
  estimate_parasitics -placement
}

# clock pins whose slew the tree left high: a weak leaf is sized up, and a lone far sink gets a buffer beside
# it (top-route-2 had 268.3 ps at a tck synchronizer placed far from its leaf, and partition-route-4 137.9 ps
# beside an SRAM, against 60 ps at the typical corner, which is about 80 ps at the slow one)
proc repair_clock_slew {block limit} {
  set over {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $limit} {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict lappend over [[$iterm getNet] getName] $iterm
      }
    }
  }
  set resized 0
  set buffered 0
  set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  dict for {name iterms} $over {
    set net [$block findNet $name]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    set size [expr {$driver eq "" ? -1 : [lsearch $sizes [[$driver getMaster] getName]]}]
    set repeated [expr {$driver ne "" && [string match clkbuf_slew_* [$driver getName]]}]
    if {([llength $iterms] > 2 || $repeated) && $size >= 0 && $size < [llength $sizes] - 1} {
      $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
      incr resized
      continue
    }
    # With cts_cluster_slew_buffers, sinks take a buffer for each group within 40 um of each other, at the
    # group's centre, in place of one beside each sink: top-route-4 gave each of the 23 sinks of tck's
    # falling-edge inverter a buffer of its own, and that one net, 280 um from the TAP's registers to the
    # TESTCTL copies beside partitions 4 to 7, then carried 732 ps of slew; twelve such buffers on one net of
    # tck's tree put 196 ps on u_tap.state_q[8]'s clock, and hold from tms missed by 102.7 ps at the fast corner.
    if {$::cts_cluster_slew_buffers && [llength $iterms] > 1} {
      set placed {}
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend placed [list $iterm $x $y]
      }
      set groups {}
      set group {}
      set last ""
      foreach entry [lsort -real -index 1 $placed] {
        if {$last ne "" && [lindex $entry 1] - $last > 40 * [$block getDbUnitsPerMicron]} {
          lappend groups $group
          set group {}
        }
        lappend group $entry
        set last [lindex $entry 1]
      }
      lappend groups $group
      foreach group $groups {
        set sx 0
        set sy 0
        foreach entry $group {
          set sx [expr {$sx + [lindex $entry 1]}]
          set sy [expr {$sy + [lindex $entry 2]}]
        }
        set group_master [expr {[llength $group] > 2 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $group_master] "clkbuf_slew_[incr ::slew_buffers]"]
        set local [odb::dbNet_create $block "clknet_slew_$::slew_buffers"]
        $local setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $local
        foreach entry $group {
          set iterm [lindex $entry 0]
          $iterm disconnect
          $iterm connect $local
        }
        $buffer setLocation [expr {int($sx / [llength $group])}] [expr {int($sy / [llength $group])}]
        $buffer setPlacementStatus PLACED
        incr buffered
      }
      continue
    }
    foreach iterm $iterms {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "clkbuf_slew_[incr ::slew_buffers]"]
      set local [odb::dbNet_create $block "clknet_slew_$::slew_buffers"]
      $local setSigType CLOCK
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $local
      $iterm connect $local
      lassign [$iterm getAvgXY] found x y
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      incr buffered
    }
  }
  puts "clock slew over $limit ps on [dict size $over] nets: $resized drivers sized up, $buffered sinks buffered"
  return [dict size $over]
}
set ::slew_buffers 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  if {[repair_clock_slew $block 70] == 0} {
    break
  }
}
estimate_parasitics -placement

# registers next to the ports, through buffers and inverters, by their clock pins
proc port_register_clock_pins {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" ||
        [regexp {^(clk|hclk|tck|scan_en|test_mode|scan_in|scan_out)} [$bterm getName]]} {
      continue
    }
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$bterm getIoType] eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        if {[regexp {^(SDF|DFF)} $master] && [$inst findITerm CLK] ne "NULL"} {
          dict set found "[$inst getName]/CLK" [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          set next [$inst findITerm [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]]
          if {[$next getNet] ne "NULL"} {
            lappend pending [$next getNet]
          }
        }
      }
    }
  }
  return $found
}

# Port registers of clk and hclk within 35 ps of their clock's mean arrival at the slow corner, against 50 ps at
# sign-off (tck's bound is 1 ns, and its falling-edge registers arrive half a period later): a
# late one moves up to the net that feeds its leaf buffer, an early one gets a buffer in front of its clock
# pin (partition-route-4 had them up to 79.4 ps from the mean, top-route-2 68.7 ps).
proc balance_port_registers {block window} {
  set by_clock {}
  dict for {name iterm} [port_register_clock_pins $block] {
    set pin [get_pins $name]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ni {clk hclk}} {
      continue
    }
    dict lappend by_clock [get_name [lindex $clocks 0]] [list $iterm [get_property $pin arrival_max_rise]]
  }
  set moved 0
  set delayed 0
  dict for {clock entries} $by_clock {
    set arrivals [lmap entry $entries {lindex $entry 1}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set worst 0.0
    foreach entry $entries {
      lassign $entry iterm arrival
      set offset [expr {$arrival - $mean}]
      set worst [expr {max($worst, abs($offset))}]
      if {$offset > $window} {
        set net [$iterm getNet]
        set driver ""
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
          }
        }
        if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
          $iterm disconnect
          $iterm connect [[$driver findITerm A] getNet]
          incr moved
        }
      } elseif {$offset < -$window} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "clkbuf_port_[incr ::port_buffers]"]
        set local [odb::dbNet_create $block "clknet_port_$::port_buffers"]
        $local setSigType CLOCK
        set net [$iterm getNet]
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $local
        $iterm connect $local
        lassign [$iterm getAvgXY] found x y
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        incr delayed
      }
    }
    puts [format "port registers on %s: %d, mean %.1f ps, furthest %.1f ps from it" $clock [llength $entries] $mean $worst]
  }
  puts "port registers: $moved moved up a level, $delayed delayed by a buffer"
  return [expr {$moved + $delayed}]
}
set ::port_buffers 0
for {set round 0} {$round < 3} {incr round} {
  if {[balance_port_registers $block 35.0] == 0} {
    break
  }
  estimate_parasitics -placement
}

repair_design -slew_margin 10 -cap_margin 10
if {$::cts_scan_en_held_for_setup} {
  set_case_analysis 0 [get_ports scan_en]
}
repair_timing -setup -setup_margin 10 -max_passes 20
if {$::cts_scan_en_held_for_setup} {
  unset_case_analysis [get_ports scan_en]
}
if {$::cts_lockups_free_for_hold} {
  # a lockup latch may gain buffers on its nets but must stay the cell that the scan checks count
  set_dont_use {DLLx2_ASAP7_75t_* DLLx3_ASAP7_75t_*}
  foreach inst $lockups {
    $inst setDoNotTouch 0
  }
}
# the kit's hold cells, which the platform's *xp* pattern bars, delay most for their area; margins are in ps, the
# Liberty's unit; hold that this stage had repaired to about zero came to -94.0 and -46.8 ps at sign-off in
# partition-route-3 and -4, which the margin here covers in part and the repair on global-route parasitics and
# after routing covers in the rest
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 15 -max_buffer_percent 10
if {$::cts_lockups_free_for_hold} {
  foreach inst $lockups {
    if {![string match DLLx1_* [[$inst getMaster] getName]]} {
      error "hold repair changed lockup latch [$inst getName] to [[$inst getMaster] getName]"
    }
    $inst setDoNotTouch 1
  }
}

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_supplies $block

write_db $stage_dir/4_cts.odb

# timing at both corners with the tree, with scan_en held as every 1 GHz mode holds it
set reports $stage_dir/reports
file mkdir $reports
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 10 -format full_clock -digits 1 -corner slow > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock -digits 1 -corner fast > $reports/cts_hold.txt
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_worst_slack -max
report_worst_slack -min
report_tns
