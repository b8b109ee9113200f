# The top's insertion after the threshold swaps: cells that no swap can stand in for, on the swapped database
# (5_eco.odb), with a reroute of the nets that they touch; flow/scripts/eco.tcl then swaps again on this stage's
# database (5_insert.odb to 5_eco2.odb), and the final stage reads that.
#
# top-route-11's swapped database, timed by sign-off, kept two kinds of miss that need a cell: hold at the fast
# corner at partition 0's channel input ch_req_ready (-9.7 ps), whose path runs from the port through one RVT port
# buffer to the partition's pin, whose clock is the trunk's latest target (no delay buffer to speed up), while its
# setup has 52.9 ps to spare at the slow corner; and slew over 320 ps at six pins at the slow corner (379.5 ps at
# _27148_/B), at the end of 128 to 278 um wires (net5723: 128.4 um of M3) whose global-route estimate had read
# 117 to 314 ps, each driver already of the fastest threshold.
set scripts $::env(RPE_ROOT)/flow/scripts
set stage_dir $::env(STAGE_DIR)
source $scripts/corners.tcl
source $scripts/checks.tcl

read_db $stage_dir/5_eco.odb
source $scripts/settings.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]
set reports $stage_dir/reports
file mkdir $reports

# margins in ps; passes of the reroute (the top's detailed route came clean in its fifth pass)
set ::insert_hold_margin 5
set ::insert_hold_buffer_percent 1
set ::insert_slew_margin 10
set ::insert_route_passes 10

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M2 0.4

# The parasitics are the ECO stage's extraction of the routed wires (5_eco_input.spef), which its threshold
# swaps kept, read before the SDC as sign-off reads them (flow/sayama_rpe/eco_settings.tcl). No extraction runs in
# this session: in the first trial of this stage, which extracted here, the reroute below routed every net of
# the database again and stood at 440,639 violations after 30% of its first pass; with the extraction read from
# a file it stood at 556 after 50%.
foreach corner $corners {
  read_spef -corner $corner $stage_dir/5_eco_input.spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "insert: port budgets of [lindex [split $key ,] 0] count from [lindex [split $key ,] 1]"
}
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min
report_tns
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK RESET SCAN TIEOFF ANALOG} && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# what the routed database holds before any edit
set before_master {}
set before_location {}
foreach inst [$block getInsts] {
  dict set before_master [$inst getName] [[$inst getMaster] getName]
  dict set before_location [$inst getName] [$inst getLocation]
}
set before_pins {}
foreach net [signal_nets $block] {
  dict set before_pins [$net getName] [net_pins $net]
}

global_route -start_incremental
global_connect

# the electrical repair with scan_en free, so that its SE trees count; the clock nets are the tree's and stay
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::insert_slew_margin -cap_margin 10

# Clock pins over the clock slew bound: sign-off's clocks group holds every register clock pin to 60 ps at each
# corner, and top-route-10 read 66.4 ps at the typical corner at u_tap.u_done_sync.meta_q, on a tck leaf whose
# global-route estimate the tck repair (flow/sayama_rpe/grt_settings.tcl, 65 ps) had passed. Each clock net
# with a register pin over the bound less a tenth has its driver sized up one step, up to three rounds; the
# trunk's buffers, which set the partitions' balance, stay.
set ::insert_clock_slew_ps [expr {0.9 * 60}]
proc insert_clock_slew {block bound} {
  set sizes {BUFx2_ASAP7_75t BUFx3_ASAP7_75t BUFx4_ASAP7_75t BUFx4f_ASAP7_75t BUFx5_ASAP7_75t BUFx6f_ASAP7_75t BUFx8_ASAP7_75t BUFx10_ASAP7_75t BUFx12_ASAP7_75t BUFx12f_ASAP7_75t BUFx16f_ASAP7_75t}
  set resized 0
  set drivers [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $bound} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "clock slew: [get_full_name $pin] [format %.1f $slew] ps, driven by no cell"
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[string match clkbuf_trunk* [$inst getName]]} {
      puts "clock slew: [get_full_name $pin] [format %.1f $slew] ps, driven by the trunk's [$inst getName], left"
      continue
    }
    dict set drivers [$inst getName] [list $inst [get_full_name $pin] $slew]
  }
  dict for {name record} $drivers {
    lassign $record inst pin slew
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_(L|R|SL)$} $master -> base vt]} {
      continue
    }
    set index [lsearch $sizes $base]
    if {$index >= 0 && $index < [llength $sizes] - 1} {
      set bigger [[ord::get_db] findMaster "[lindex $sizes [expr {$index + 1}]]_$vt"]
      if {$bigger ne "NULL"} {
        $inst swapMaster $bigger
        puts [format "clock slew: %s %.1f ps, driver %s %s -> %s" $pin $slew $name $master [$bigger getName]]
        incr resized
      }
    }
  }
  return $resized
}
for {set round 0} {$round < 3} {incr round} {
  if {[insert_clock_slew $block $::insert_clock_slew_ps] == 0} {
    break
  }
}
# A register clock pin still over sign-off's 60 ps after that sits at the end of a long wire, where a larger driver no
# longer helps (in the second trial of this stage u_tap.u_done_sync.meta_q read 70.7, 68.9 and 66.7 ps with its
# driver sized up three times, and sign-off had read 66.4 ps at the typical corner): it gets a buffer of its
# own beside it, of its driver's threshold, which the rest of that wire drives.
proc insert_clock_repeaters {block bound} {
  set added 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $bound} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[string match clkbuf_trunk* [$driver_inst getName]] || ![regexp {_(L|R|SL)$} [[$driver_inst getMaster] getName] -> vt]} {
      continue
    }
    set pin_name [get_full_name $pin]
    set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [regsub {^.*/} $pin_name {}]]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt] "insert_clock_[incr ::insert_clock_count]"]
    set new [odb::dbNet_create $block "insert_clock_net_$::insert_clock_count"]
    $new setSigType CLOCK
    $iterm disconnect
    $iterm connect $new
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new
    foreach power [$buffer getITerms] {
      switch [[$power getMTerm] getSigType] {
        POWER { $power connect [$block findNet VDD] }
        GROUND { $power connect [$block findNet VSS] }
      }
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "clock slew: %s %.1f ps, a BUFx4_ASAP7_75t_%s of its own beside it" $pin_name $slew $vt]
    incr added
  }
  return $added
}
set ::insert_clock_count 0
insert_clock_repeaters $block 60

# hold with scan_en held at 0, as every 1 GHz mode holds it (the shift and capture modes' hold was repaired at
# global route, flow/sayama_rpe/grt_settings.tcl); the lockup latches stay DLLx1, as the scan checks count them
set lockups {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [string match DLLx1_* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    lappend lockups $inst
  }
}
set_dont_use {DLLx2_ASAP7_75t_* DLLx3_ASAP7_75t_*}
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $::insert_hold_margin -setup_margin 5 \
  -max_buffer_percent $::insert_hold_buffer_percent
foreach inst $lockups {
  if {![string match DLLx1_* [[$inst getMaster] getName]]} {
    error "hold repair changed lockup latch [$inst getName] to [[$inst getMaster] getName]"
  }
  $inst setDoNotTouch 1
}
# What the repair leaves: it took no hold cell for ch0_req_ready in the trials of this stage, whose window allows
# one (hold -9.2 ps at the fast corner, setup +52.5 ps at the slow). Each endpoint still under the margin gets one
# cell in front of it, beside it: every cell of the list is tried, and the one kept leaves the most of the lesser
# of its hold over the hold margin and its setup over the setup margin, where that is more than before. A net
# whose pins change loses its extracted parasitics in this session, so the figures here leave out the wires of
# the two nets; the final extraction times them.
set ::insert_hold_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc insert_hold_cell {block pin_name margin setup_margin} {
  set pin [get_pins $pin_name]
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [regsub {^.*/} $pin_name {}]]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_score [expr {min($hold - $margin, $setup - $setup_margin)}]
  foreach master_name $::insert_hold_cells {
    set master [[ord::get_db] findMaster $master_name]
    set cell [odb::dbInst_create $block $master "insert_hold_trial"]
    set new [odb::dbNet_create $block "insert_hold_trial_net"]
    $iterm disconnect
    $iterm connect $new
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $new
    set new_hold [get_property [get_pins $pin_name] slack_min]
    set new_setup [get_property [get_pins $pin_name] slack_max]
    $iterm disconnect
    $iterm connect $net
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $new
    set score [expr {min($new_hold - $margin, $new_setup - $setup_margin)}]
    puts [format "insert: trial %s before %s, hold %.2f ps, setup %.2f ps" $master_name $pin_name $new_hold $new_setup]
    if {$score > $best_score + 0.05} {
      set best [list $master_name $new_hold $new_setup]
      set best_score $score
    }
  }
  if {$best eq ""} {
    puts [format "insert: no cell of the list helps %s (hold %.2f ps, setup %.2f ps)" $pin_name $hold $setup]
    return 0
  }
  lassign $best master_name new_hold new_setup
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "insert_hold_[incr ::insert_hold_count]"]
  set new [odb::dbNet_create $block "insert_hold_net_$::insert_hold_count"]
  $iterm disconnect
  $iterm connect $new
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $new
  foreach power [$cell getITerms] {
    switch [[$power getMTerm] getSigType] {
      POWER { $power connect [$block findNet VDD] }
      GROUND { $power connect [$block findNet VSS] }
    }
  }
  $cell setLocation [expr {int($x)}] [expr {int($y)}]
  $cell setPlacementStatus PLACED
  puts [format "insert: %s before %s, hold %.2f -> %.2f ps, setup %.2f -> %.2f ps" $master_name $pin_name $hold \
          $new_hold $setup $new_setup]
  return 1
}
set ::insert_hold_count 0
set_case_analysis 0 [get_ports scan_en]
set short {}
foreach path [find_timing_paths -path_delay min -slack_max $::insert_hold_margin -group_path_count 100 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  if {![get_property $endpoint is_port]} {
    lappend short [get_full_name $endpoint]
  }
}
foreach name [lsort -unique $short] {
  insert_hold_cell $block $name $::insert_hold_margin 5
}
report_worst_slack -max
report_worst_slack -min
report_tns
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators

# only new and resized cells move while the placement is made legal
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_master $name] &&
      [dict get $before_master $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# wires of every net whose pins changed or moved are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_master $name] && [dict get $before_master $name] eq [[$inst getMaster] getName] &&
      [dict get $before_location $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [signal_nets $block] {
  set name [$net getName]
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_master $name]} {
    incr added
  } elseif {[dict get $before_master $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[dict get $before_location $name] ne [$inst getLocation]} {
    incr moved
  }
}
puts "insert: $added cells added, $resized resized, $moved moved, [dict size $touched] nets touched, $destroyed wires removed"

global_route -end_incremental -allow_congestion -congestion_report_file $reports/insert_congestion.rpt
detailed_route -output_drc $reports/insert_drc.rpt -verbose 1 -droute_end_iter $::insert_route_passes
global_connect
check_supplies $block
write_db $stage_dir/5_insert.odb
