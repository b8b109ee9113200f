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
set level_settings [file join $scripts .. $::env(LEVEL) cts_settings.tcl]
if {[file exists $level_settings]} {
  source $level_settings
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# the SRAMs leave the clock net while the tree is built, so that the builder makes no separate macro tree that
# clocks them far ahead of their registers; they join the nearest leaf of the register tree afterwards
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

# the tree on M5 wires, whose resistance is a third of the platform's clock estimate
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]
foreach inst $lockups {
  $inst setDoNotTouch 1
}
write_db $stage_dir/4_1_tree.odb

# each SRAM on the ungated leaf buffer of its own clock nearest to its clock pin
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
  [$sram findITerm clk] connect $best
  puts [format "%s clocked from %s, %.1f um away" $name [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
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
repair_design -slew_margin 10 -cap_margin 10
if {$::cts_scan_en_held_for_setup} {
  set_case_analysis 0 [get_ports scan_en]
}
repair_timing -setup -setup_margin 0 -max_passes 20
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
repair_timing -hold -hold_margin 0.015 -max_buffer_percent 30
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

# timing at both corners with the tree
set reports $stage_dir/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock -digits 1 -corner slow > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock -digits 1 -corner fast > $reports/cts_hold.txt
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_worst_slack -max
report_worst_slack -min
report_tns
