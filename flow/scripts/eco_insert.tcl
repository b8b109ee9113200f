# A level's insertion after the threshold swaps: cells that no swap can stand in for, on the swapped database
# (5_eco.odb), with a reroute of the nets that they touch; flow/scripts/eco.tcl then swaps again on this stage's
# database (5_insert.odb to 5_eco2.odb), and the final stage reads that.
#
# partition-route-12's swapped database kept hold at the fast corner 18.0 ps short at ch_req_ready into
# u_fill_drain.page_read_sent, whose clock comes 70 ps after the port budgets' reference register through an
# 84.9 ps leaf buffer, with 74.5 ps of setup to spare, and 29 pins over the slew limit (345.7 ps) on one net
# whose driver (place3154, BUFx10) was already of the fastest threshold.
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

# Data slew. repair_design is not used here: a net whose pins change has no parasitics in this session, and in
# top-route-11 it worked on wire load models (EST-0027), put a BUFx2_ASAP7_75t_SL (wire10805) 172 um from the
# only load of net8516, and took wire8516/A from 329.6 to 466.5 ps at sign-off. Each pin within the margin of
# the limit on the extraction gets instead a repeater halfway along its net's path from the driver, outside the
# partitions, that drives every load of the net nearer to it than to the driver.
unset_case_analysis [get_ports scan_en]
set ::insert_slew_limit 320
set ::insert_slew_buffer BUFx6f_ASAP7_75t_SL
# A repeater that drives a long part of its wire takes the largest buffer, as the driver of such a wire already is
# (wire8273, BUFx16f_ASAP7_75t_SL, whose 188 um wire read 325.6 ps at wire8272/A): the wire's own resistance and
# capacitance set most of the slew there, and a BUFx6f adds about twice the driver's share over 150 um.
set ::insert_slew_long_um 120
set ::insert_slew_long_buffer BUFx16f_ASAP7_75t_SL
proc insert_block_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}
proc insert_outside_blocks {boxes x y halo} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $halo && $x < $x1 + $halo && $y > $y0 - $halo && $y < $y1 + $halo} {
      return 0
    }
  }
  return 1
}
# Where the repeater of a wire from (dx, dy) to (tx, ty) stands: halfway along it, or, where that lies over a
# partition, just outside an edge of that partition, in the channel beside it, where the path through there is at
# most 1.4 times the direct one and each of its two parts at least 30% of it (the shortest such); "" where
# neither is found. In the first trial of this stage a net from the channel above a partition to the one below it
# (wire8517 to wire8516, 128 um across the partition and 48 um along) found no such point: its paths through the
# channels beside the partition are 1.6 times as long, and its longer part no shorter than the wire it has.
# top-route-14 left such a wire so (wire8272/A, 325.6 ps at sign-off, 128 um across partition 6 and 60 um
# along, on a path with 359 ps of setup to spare): where no point meets the first rule, a point of a path up to
# ::insert_repeater_detour times the direct one is taken whose longer part is at most ::insert_repeater_part of
# the direct wire (the one with the shortest longer part), since the slew at a wire's end grows with about the
# square of its length.
set ::insert_repeater_detour 1.7
set ::insert_repeater_part 0.92
proc insert_repeater_place {block boxes halo dx dy tx ty} {
  set direct [expr {abs($tx - $dx) + abs($ty - $dy)}]
  set mx [expr {($dx + $tx) / 2.0}]
  set my [expr {($dy + $ty) / 2.0}]
  if {[insert_outside_blocks $boxes $mx $my $halo]} {
    return [list $mx $my]
  }
  set die [$block getDieArea]
  set step [expr {$halo + [$block getDefUnits]}]
  set best ""
  set best_length [expr {1.4 * $direct}]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$mx <= $x0 || $mx >= $x1 || $my <= $y0 || $my >= $y1} {
      continue
    }
    foreach point [list [list [expr {$x0 - $step}] $my] [list [expr {$x1 + $step}] $my] \
                        [list $mx [expr {$y0 - $step}]] [list $mx [expr {$y1 + $step}]]] {
      lassign $point px py
      if {$px < [$die xMin] || $px > [$die xMax] || $py < [$die yMin] || $py > [$die yMax] ||
          ![insert_outside_blocks $boxes $px $py $halo]} {
        continue
      }
      set first [expr {abs($px - $dx) + abs($py - $dy)}]
      set second [expr {abs($tx - $px) + abs($ty - $py)}]
      set length [expr {$first + $second}]
      if {$length <= $best_length && min($first, $second) >= 0.3 * $length} {
        set best [list $px $py]
        set best_length $length
      }
    }
  }
  if {$best ne ""} {
    return $best
  }
  set best_part [expr {$::insert_repeater_part * $direct}]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$mx <= $x0 || $mx >= $x1 || $my <= $y0 || $my >= $y1} {
      continue
    }
    foreach point [list [list [expr {$x0 - $step}] $my] [list [expr {$x1 + $step}] $my] \
                        [list $mx [expr {$y0 - $step}]] [list $mx [expr {$y1 + $step}]]] {
      lassign $point px py
      if {$px < [$die xMin] || $px > [$die xMax] || $py < [$die yMin] || $py > [$die yMax] ||
          ![insert_outside_blocks $boxes $px $py $halo]} {
        continue
      }
      set first [expr {abs($px - $dx) + abs($py - $dy)}]
      set second [expr {abs($tx - $px) + abs($ty - $py)}]
      if {$first + $second <= $::insert_repeater_detour * $direct && max($first, $second) <= $best_part} {
        set best [list $px $py]
        set best_part [expr {max($first, $second)}]
      }
    }
  }
  return $best
}
proc insert_slew_repeaters {block limit margin} {
  set bound [expr {$limit - $margin}]
  set worst [dict create]
  foreach pin [get_pins -quiet *] {
    if {[get_property $pin direction] ne "input" || [llength [get_property $pin clocks]] > 0} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $bound} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set name [get_full_name $net]
    if {![dict exists $worst $name] || [lindex [dict get $worst $name] 1] < $slew} {
      dict set worst $name [list [get_full_name $pin] $slew $net $pin]
    }
  }
  set boxes [insert_block_boxes $block]
  set halo [expr {2 * [$block getDefUnits]}]
  set added 0
  dict for {name record} $worst {
    lassign $record pin_name slew sta_net sta_pin
    set net [sta::sta_to_db_net $sta_net]
    set target [sta::sta_to_db_pin $sta_pin]
    if {$net eq "NULL" || $net eq "" || $target eq "NULL" || $target eq ""} {
      puts [format "insert: slew %s %.1f ps on %s, whose net or pin the database does not give, left" $pin_name $slew $name]
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]] > 0} {
      puts [format "insert: slew %s %.1f ps on %s, whose driver is a port or none, left" $pin_name $slew $name]
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    lassign [$target getAvgXY] found tx ty
    set place [insert_repeater_place $block $boxes $halo $dx $dy $tx $ty]
    set dbu [$block getDefUnits]
    if {$place eq ""} {
      puts [format "insert: slew %s %.1f ps on %s (driver at %.1f %.1f um, load at %.1f %.1f um): no point of its paths outside the partitions, left" \
        $pin_name $slew $name [expr {$dx / $dbu}] [expr {$dy / $dbu}] [expr {$tx / $dbu}] [expr {$ty / $dbu}]]
      continue
    }
    lassign $place px py
    set moved {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found lx ly
      if {$iterm eq $target || abs($lx - $px) + abs($ly - $py) < abs($lx - $dx) + abs($ly - $dy)} {
        lappend moved $iterm
      }
    }
    set repeater $::insert_slew_buffer
    foreach iterm $moved {
      lassign [$iterm getAvgXY] found lx ly
      if {abs($lx - $px) + abs($ly - $py) > $::insert_slew_long_um * $dbu} {
        set repeater $::insert_slew_long_buffer
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $repeater] "insert_slew_[incr ::insert_slew_count]"]
    set new [odb::dbNet_create $block "insert_slew_net_$::insert_slew_count"]
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $new
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new
    foreach power [$buffer getITerms] {
      switch [[$power getMTerm] getSigType] {
        POWER { $power connect [$block findNet VDD] }
        GROUND { $power connect [$block findNet VSS] }
      }
    }
    $buffer setLocation [expr {int($px)}] [expr {int($py)}]
    $buffer setPlacementStatus PLACED
    puts [format "insert: slew %s %.1f ps on %s (driver %s at %.1f %.1f um, load at %.1f %.1f um): %s at %.1f %.1f um drives %d of its %d loads" \
      $pin_name $slew $name [[$driver getInst] getName] [expr {$dx / $dbu}] [expr {$dy / $dbu}] [expr {$tx / $dbu}] \
      [expr {$ty / $dbu}] $repeater [expr {$px / $dbu}] [expr {$py / $dbu}] [llength $moved] [llength $loads]]
    incr added
  }
  return $added
}
set ::insert_slew_count 0
insert_slew_repeaters $block $::insert_slew_limit $::insert_slew_margin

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
# The partition's clock drivers are not sized up here: in partition-route-12's first trial of this stage the
# larger leaf driver (BUFx12 to BUFx16f) was legalized onto a register's pin access, which stopped detailed
# routing (DRT-1231) with 132 violations left. Its late leaf nets are split below instead.
set ::insert_clock_rounds [expr {$::env(LEVEL) eq "sayama_rpe" ? 3 : 0}]
for {set round 0} {$round < $::insert_clock_rounds} {incr round} {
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
if {$::insert_clock_rounds > 0} {
  insert_clock_repeaters $block 60
}

# the wire capacitance of a net, read before its first edit (see the hold trials below)
proc insert_wire_cap {net_name} {
  if {[dict exists $::insert_wire_caps $net_name]} {
    return [dict get $::insert_wire_caps $net_name]
  }
  # in farads, from the extraction at the slow corner; set_load takes the library's femtofarads
  set farads [[get_nets $net_name] wire_capacitance [sta::find_scene slow] max]
  if {![string is double -strict $farads]} {
    error "insert: no wire capacitance for $net_name ($farads)"
  }
  set cap [expr {$farads * 1e15}]
  puts [format "insert: %s has %.3f fF of wire" $net_name $cap]
  dict set ::insert_wire_caps $net_name $cap
  return $cap
}
set ::insert_wire_caps [dict create]

# A partition's clock pin at the far end of a trunk wire. Each partition's clk pin ends a chain of the trunk's
# delay buffers, whose last buffer stands beside the pin, except partition 4's in top-route-14: its pin at
# (355, 468) um was driven by the trunk's clkbuf_trunk_21 at (367, 441) um over about 40 um of wire, 17 ps at
# every corner and a slew of 62 ps at the slow corner. Wire delay does not scale with the corner as a cell's
# does, so partition 4's clock came 39 ps later against the top's registers at the fast corner than
# partition 0's while both came alike at the slow one: its channel inputs kept 6 to 12 ps between setup at the
# slow corner and hold at the fast (partitions 0 to 3: 58 to 85 ps), the hold cells before them took setup to
# -4.69 ps at sign-off; flat timing read hold there 20 ps worse than sign-off (-11.7 ps), 9 ps of it from that
# slew at the pin (the partition's first clock buffer, which its views time at an ideal slew). A partition clock pin whose
# driver stands more than ::insert_partition_clock_um from it gets a buffer of its own beside it, driven by the
# rest of the wire. Each buffer of ::insert_partition_clock_cells is tried there, and the one kept leaves the
# partition's boundary (setup at the slow corner, hold at the fast, over its data pins) with the most of its
# least slack, where that is more than without one. As in the hold trials below, the wire's capacitance stands
# in for the extracted net that the edit drops.
set ::insert_partition_clock_um 10
set ::insert_partition_clock_cells {}
foreach size {BUFx4 BUFx6f BUFx8 BUFx12} {
  foreach vt {SL R L} {
    lappend ::insert_partition_clock_cells ${size}_ASAP7_75t_$vt
  }
}
proc insert_partition_boundary {inst_name} {
  set worst 1e6
  foreach pin [get_pins -of_objects [get_cells $inst_name]] {
    if {[regexp {/(clk|tck)$} [get_full_name $pin]]} {
      continue
    }
    foreach property {slack_max slack_min} {
      set slack [get_property $pin $property]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
proc insert_partition_clocks {block} {
  set dbu [$block getDefUnits]
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach term {clk} {
      set iterm [$inst findITerm $term]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq ""} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lassign [$driver getAvgXY] found dx dy
      set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
      if {$distance <= $::insert_partition_clock_um} {
        continue
      }
      # the timer's name of the partition, whose brackets the database escapes
      set sta_name [string map {\\ {}} [$inst getName]]
      set pin_name "$sta_name/$term"
      set wire_cap [insert_wire_cap [$net getName]]
      set before [insert_partition_boundary $sta_name]
      puts [format "partition clock: %s %.1f um from its driver %s, boundary %.2f ps" $pin_name $distance \
              [[$driver getInst] getName] $before]
      set best ""
      set best_worst $before
      foreach master_name $::insert_partition_clock_cells {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
          continue
        }
        set cell [odb::dbInst_create $block $master "insert_partition_clock_trial"]
        set new [odb::dbNet_create $block "insert_partition_clock_trial_net"]
        $iterm disconnect
        $iterm connect $new
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $new
        set_load $wire_cap [get_nets [$net getName]]
        set worst [insert_partition_boundary $sta_name]
        puts [format "partition clock: trial %s before %s, boundary %.2f ps" $master_name $pin_name $worst]
        $iterm disconnect
        $iterm connect $net
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $new
        if {$worst > $best_worst + 0.05} {
          set best $master_name
          set best_worst $worst
        }
      }
      set_load $wire_cap [get_nets [$net getName]]
      if {$best eq ""} {
        puts "partition clock: $pin_name left, no buffer of the list raises its boundary"
        continue
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $best] "insert_partition_clock_[incr added]"]
      set new [odb::dbNet_create $block "insert_partition_clock_net_$added"]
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
      puts [format "partition clock: %s beside %s, boundary %.2f -> %.2f ps" $best $pin_name $before $best_worst]
    }
  }
  return $added
}
if {$::env(LEVEL) eq "sayama_rpe"} {
  puts "partition clock: [insert_partition_clocks $block] buffers added"
}

# Clock nets that fan out to clock buffers over too wide an area. partition-route-12's final database, timed at the
# fast corner on its extraction, clocked 150 port registers 38 to 58 ps after the mean of the port registers
# (sign-off's bound is 50 ps; the swaps after routing had nothing left to make faster), and its hold miss into
# u_fill_drain.page_read_sent came from the same lateness: all of them hang under the 22 leaf buffers of
# clknet_4_4__leaf_clk_regs, which clkbuf_4_4__f_clk_regs (BUFx12, SLVT) at (34.9, 91.3) um drives over an area
# about 30 um across, 65 to 84 ps from that buffer's input to its loads' inputs, where its sibling nets take 24 to
# 29 ps. A clock net whose loads are all clock buffers and whose stage (driver input to latest load input) takes
# longer than the bound below at the fast corner has its loads split by location into groups of about eight; the
# group nearest the driver stays on it, and each other group gets a buffer of the driver's master at the group's
# centre, driven from the driver's input net. Sign-off's port skew counts from the mean arrival, so the late
# branch comes back towards it. A net that also clocks an SRAM's buffer (clkbuf_sram_*) is left: the SRAMs are
# clocked late on purpose, and in a trial of this stage at a bound of 45 ps the split of clknet_4_9__leaf_clk_regs
# (92.1 ps, which feeds clkbuf_sram_6) took setup into u_meta_bank1's write data to -82.5 ps. With the bound at
# 60 ps only clknet_4_4__leaf_clk_regs was split in that trial: the port registers then read +41.8/-19.3 ps of
# their mean at the fast corner and +35.8/-39.5 ps at the slow (the split nets on wire load models), setup
# -13.6 ps at one endpoint (ch_fence_ready through three hold cells into u_fill_drain.fence_done, now clocked
# earlier), for the swaps after this stage, and hold +5.8 ps after the repair below.
set ::insert_clock_split_ps [expr {$::env(LEVEL) eq "rpe_partition" ? 60.0 : ""}]
set ::insert_clock_split_group 8
proc insert_fast_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene fast $pin
  set text [sta::redirect_string_end]
  set latest ""
  foreach {all arrival} [regexp -all -inline {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text] {
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}
proc insert_kmeans {points k} {
  # points: list of {item x y}; k groups seeded by the points farthest apart, ten rounds of Lloyd's iteration
  set seeds [list [lrange [lindex $points 0] 1 2]]
  while {[llength $seeds] < $k} {
    set far ""
    set far_distance -1
    foreach point $points {
      lassign $point item x y
      set nearest 1e18
      foreach seed $seeds {
        lassign $seed sx sy
        set nearest [expr {min($nearest, abs($x - $sx) + abs($y - $sy))}]
      }
      if {$nearest > $far_distance} {
        set far_distance $nearest
        set far [list $x $y]
      }
    }
    lappend seeds $far
  }
  for {set round 0} {$round < 10} {incr round} {
    set groups [lrepeat $k {}]
    foreach point $points {
      lassign $point item x y
      set best 0
      set best_distance 1e18
      for {set g 0} {$g < $k} {incr g} {
        lassign [lindex $seeds $g] sx sy
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$distance < $best_distance} {
          set best $g
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set seeds {}
    foreach group $groups {
      if {[llength $group] == 0} {
        lappend seeds [list 0 0]
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach point $group {
        set sx [expr {$sx + [lindex $point 1]}]
        set sy [expr {$sy + [lindex $point 2]}]
      }
      lappend seeds [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
  }
  return [list $groups $seeds]
}
proc insert_clock_split {block bound group_size} {
  set dbu [$block getDefUnits]
  set split 0
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] || [string match clkbuf_trunk* [$inst getName]]} {
      continue
    }
    set out [$inst findITerm Y]
    set net [$out getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads {}
    set all_buffers 1
    foreach iterm [$net getITerms] {
      if {$iterm eq $out || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]] || [string match clkbuf_sram* [[$iterm getInst] getName]]} {
        set all_buffers 0
        break
      }
      lappend loads $iterm
    }
    if {!$all_buffers || [llength $loads] <= $group_size} {
      continue
    }
    lappend candidates [list $inst $net $loads]
  }
  foreach candidate $candidates {
    lassign $candidate inst net loads
    set input [$inst findITerm A]
    set in_arrival [insert_fast_arrival [get_pins "[$inst getName]/A"]]
    if {$in_arrival eq ""} {
      continue
    }
    set latest $in_arrival
    set points {}
    foreach iterm $loads {
      set arrival [insert_fast_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      if {$arrival ne "" && $arrival > $latest} {
        set latest $arrival
      }
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
    }
    set stage [expr {$latest - $in_arrival}]
    if {$stage <= $bound} {
      continue
    }
    set k [expr {int(ceil([llength $loads] / double($group_size)))}]
    lassign [insert_kmeans $points $k] groups centres
    lassign [$input getAvgXY] found dx dy
    set keep 0
    set keep_distance 1e18
    for {set g 0} {$g < $k} {incr g} {
      lassign [lindex $centres $g] cx cy
      set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
      if {[llength [lindex $groups $g]] > 0 && $distance < $keep_distance} {
        set keep $g
        set keep_distance $distance
      }
    }
    set in_net [$input getNet]
    set vt_master [$inst getMaster]
    for {set g 0} {$g < $k} {incr g} {
      set group [lindex $groups $g]
      if {$g == $keep || [llength $group] == 0} {
        continue
      }
      lassign [lindex $centres $g] cx cy
      set buffer [odb::dbInst_create $block $vt_master "insert_clock_split_[incr ::insert_clock_split_count]"]
      set new [odb::dbNet_create $block "insert_clock_split_net_$::insert_clock_split_count"]
      $new setSigType CLOCK
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $new
      }
      [$buffer findITerm A] connect $in_net
      [$buffer findITerm Y] connect $new
      foreach power [$buffer getITerms] {
        switch [[$power getMTerm] getSigType] {
          POWER { $power connect [$block findNet VDD] }
          GROUND { $power connect [$block findNet VSS] }
        }
      }
      $buffer setLocation [expr {int($cx)}] [expr {int($cy)}]
      $buffer setPlacementStatus PLACED
      puts [format "clock split: %s (%s) drives %d clock buffers, %.1f ps from its input to the latest at the fast corner: %s at %.1f %.1f um takes %d of them" \
        [$net getName] [$inst getName] [llength $loads] $stage [$buffer getName] [expr {$cx / $dbu}] [expr {$cy / $dbu}] [llength $group]]
      incr split
    }
  }
  return $split
}
set ::insert_clock_split_count 0
if {$::insert_clock_split_ps ne ""} {
  puts "clock split: [insert_clock_split $block $::insert_clock_split_ps $::insert_clock_split_group] buffers added"
  set_case_analysis 0 [get_ports scan_en]
  source $scripts/port_skew.tcl
  port_skew_swap 35 1
  report_worst_slack -max
  report_worst_slack -min
  if {[info exists ::env(INSERT_DRY)] && $::env(INSERT_DRY)} {
    report_checks -path_delay max -format full_clock_expanded -fields {cap slew fanout} -digits 1
    report_checks -path_delay min -format full_clock_expanded -fields {cap slew fanout} -digits 1
  }
  unset_case_analysis [get_ports scan_en]
}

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
# of its hold over the hold margin and its setup over the setup margin, where that is more than before. The
# figures here time the pin's net by its wire capacitance alone (below) and the new net beside the pin by its
# pins; the final extraction times both.
set ::insert_hold_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# A net whose pins change loses its extracted wires in this session (in top-route-14's first trials of this
# stage, partition 4's ch_req_ready read hold -3.85 ps and setup 17.31 ps after a trial cell was put in and taken
# out again, against -1.08 ps and 12.70 ps before). The net's wire capacitance, read before its first edit, is
# therefore set as its load in each trial and after it; its wire resistance is left out.

# The wire's resistance is left out with it: in top-route-14 the stage read setup +4.61 ps at partition 4's
# ch_req_ready with a port buffer of the fastest threshold and an HB1xp67_ASAP7_75t_SL before the pin, the
# final extraction -1.78 ps and sign-off -4.69 ps. The delay of the pin's wire, from its driver's output to the
# pin, read on the extraction before the net's first edit (the latest arrival at the slow corner, the earliest at
# the fast), is therefore added back to each trial's path: its hold rises by the early delay and its setup falls
# by the late one. What remains between the stage and sign-off (the new net beside the pin, sign-off's own
# extraction: 2.9 ps at that pin) is left to ::insert_hold_setup_margin.
set ::insert_hold_setup_margin 8
proc insert_wire_delay {net_name pin_name} {
  if {[dict exists $::insert_wire_delays $net_name]} {
    return [dict get $::insert_wire_delays $net_name]
  }
  set driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
  if {[llength $driver] != 1} {
    set driver [get_ports -quiet -of_objects [get_nets $net_name] -filter "direction == input"]
  }
  set pin [get_pins $pin_name]
  set late 0.0
  set early ""
  if {[llength $driver] == 1} {
    foreach edge {rise fall} {
      set to_late [get_property $pin arrival_max_$edge]
      set from_late [get_property $driver arrival_max_$edge]
      set to_early [get_property $pin arrival_min_$edge]
      set from_early [get_property $driver arrival_min_$edge]
      if {[string is double -strict $to_late] && [string is double -strict $from_late] && abs($to_late) < 1e6 &&
          abs($from_late) < 1e6} {
        set late [expr {max($late, $to_late - $from_late)}]
      }
      if {[string is double -strict $to_early] && [string is double -strict $from_early] && abs($to_early) < 1e6 &&
          abs($from_early) < 1e6} {
        set delay [expr {$to_early - $from_early}]
        set early [expr {$early eq "" ? $delay : min($early, $delay)}]
      }
    }
  }
  if {$early eq "" || $early < 0} {
    set early 0.0
  }
  puts [format "insert: %s has %.2f ps (late) and %.2f ps (early) of wire to %s" $net_name $late $early $pin_name]
  dict set ::insert_wire_delays $net_name [list $late $early]
  return [list $late $early]
}
set ::insert_wire_delays [dict create]

# one trial of a cell before the pin: the figures with it, and the pin connected again as it was
proc insert_hold_trial {block pin_name iterm net wire_cap master_name hold function_setup} {
  lassign [insert_wire_delay [$net getName] $pin_name] wire_late wire_early
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "insert_hold_trial"]
  set new [odb::dbNet_create $block "insert_hold_trial_net"]
  $iterm disconnect
  $iterm connect $new
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $new
  set_load $wire_cap [get_nets [$net getName]]
  set new_hold [expr {[get_property [get_pins $pin_name] slack_min] + $wire_early}]
  if {$function_setup eq ""} {
    set new_setup [expr {[get_property [get_pins $pin_name] slack_max] - $wire_late}]
  } else {
    # on a test mode's constraints the function's setup, read before, loses what the cell adds to the early path
    set new_setup [expr {$function_setup - ($new_hold - $hold)}]
  }
  $iterm disconnect
  $iterm connect $net
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $new
  set_load $wire_cap [get_nets [$net getName]]
  return [list $new_hold $new_setup]
}

# the cell kept, beside the pin
proc insert_hold_place {block pin_name iterm net wire_cap master_name x y} {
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
  set_load $wire_cap [get_nets [$net getName]]
}

proc insert_hold_cell {block pin_name margin setup_margin {function_setup ""}} {
  set pin [get_pins $pin_name]
  set hold [get_property $pin slack_min]
  set setup [expr {$function_setup eq "" ? [get_property $pin slack_max] : $function_setup}]
  set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [regsub {^.*/} $pin_name {}]]
  set net [$iterm getNet]
  set wire_cap [insert_wire_cap [$net getName]]
  insert_wire_delay [$net getName] $pin_name
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_score [expr {min($hold - $margin, $setup - $setup_margin)}]
  foreach master_name $::insert_hold_cells {
    lassign [insert_hold_trial $block $pin_name $iterm $net $wire_cap $master_name $hold $function_setup] \
      new_hold new_setup
    set score [expr {min($new_hold - $margin, $new_setup - $setup_margin)}]
    puts [format "insert: trial %s before %s, hold %.2f ps, setup %.2f ps" $master_name $pin_name $new_hold $new_setup]
    if {$score > $best_score + 0.05} {
      set best [list $master_name $new_hold $new_setup]
      set best_score $score
    }
  }
  if {$best eq ""} {
    puts [format "insert: no cell of the list helps %s (hold %.2f ps, setup %.2f ps)" $pin_name $hold $setup]
    return [insert_driver_and_cell $block $pin_name $iterm $net $wire_cap $x $y $hold $setup $margin \
              $setup_margin $function_setup]
  }
  lassign $best master_name new_hold new_setup
  insert_hold_place $block $pin_name $iterm $net $wire_cap $master_name $x $y
  puts [format "insert: %s before %s, hold %.2f -> %.2f ps, setup %.2f -> %.2f ps" $master_name $pin_name $hold \
          $new_hold $setup $new_setup]
  return [list $new_hold $new_setup]
}
# Where no cell of the list fits the window, the buffer that drives the pin's net, where the pin is its only load,
# is tried as each buffer of ::insert_driver_cells together with each of the first ::insert_driver_cell_count
# cells of the list (in top-route-14's first trials of this stage, hold at partition 4's ch_hit_req_valid was
# -1.64 ps at the fast corner with 9.63 ps of setup, and the smallest cell of the list, BUFx2_ASAP7_75t_SL, took
# setup to -1.74 ps; the net is driven by a port buffer, BUFx4_ASAP7_75t_R, 180 um away, and that buffer as
# BUFx4_ASAP7_75t_SL read 4.4 ps less hold and 13.2 ps more setup at partition 4's ch_req_ready). A swap keeps
# the net's extracted wires; the cell's trial is timed as those of the list are. The pair kept is scored as a
# cell of the list is.
set ::insert_driver_cells {}
foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f} {
  foreach vt {SL R L} {
    lappend ::insert_driver_cells ${size}_ASAP7_75t_$vt
  }
}
set ::insert_driver_cell_count 5
proc insert_driver_and_cell {block pin_name iterm net wire_cap x y hold setup margin setup_margin function_setup} {
  set driver ""
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    } elseif {[$other isInputSignal]} {
      incr loads
    }
  }
  if {$driver eq "" || $loads != 1 || [llength [$net getBTerms]] || [$driver isDoNotTouch] ||
      ![regexp {^BUFx} [[$driver getMaster] getName]]} {
    puts [format "insert: %s left, its net has no buffer of the top's own that drives it alone" $pin_name]
    return ""
  }
  set original [$driver getMaster]
  set best ""
  set best_score [expr {min($hold - $margin, $setup - $setup_margin)}]
  foreach driver_name $::insert_driver_cells {
    set driver_master [[ord::get_db] findMaster $driver_name]
    if {$driver_master eq "NULL"} {
      continue
    }
    $driver swapMaster $driver_master
    foreach master_name [lrange $::insert_hold_cells 0 [expr {$::insert_driver_cell_count - 1}]] {
      lassign [insert_hold_trial $block $pin_name $iterm $net $wire_cap $master_name $hold $function_setup] \
        new_hold new_setup
      set score [expr {min($new_hold - $margin, $new_setup - $setup_margin)}]
      puts [format "insert: trial %s as %s with %s before %s, hold %.2f ps, setup %.2f ps" [$driver getName] \
              $driver_name $master_name $pin_name $new_hold $new_setup]
      if {$score > $best_score + 0.05} {
        set best [list $driver_master $master_name $new_hold $new_setup]
        set best_score $score
      }
    }
  }
  $driver swapMaster $original
  if {$best eq ""} {
    puts [format "insert: no pair of %s and a cell helps %s" [$driver getName] $pin_name]
    return ""
  }
  lassign $best driver_master master_name new_hold new_setup
  $driver swapMaster $driver_master
  insert_hold_place $block $pin_name $iterm $net $wire_cap $master_name $x $y
  puts [format "insert: %s %s -> %s and %s before %s, hold %.2f -> %.2f ps, setup %.2f -> %.2f ps" \
          [$driver getName] [$original getName] [$driver_master getName] $master_name $pin_name $hold $new_hold \
          $setup $new_setup]
  return [list $new_hold $new_setup]
}
# An endpoint takes up to ::insert_hold_series cells in a row while each leaves it under the margin (top-route-14's
# first trials: shift hold -55.77 ps at u_core_reset_sync.meta_q, and -4.07 ps with the slowest cell of the list).
set ::insert_hold_series 3
proc insert_hold_endpoint {block pin_name margin setup_margin {function_setup ""}} {
  for {set n 0} {$n < $::insert_hold_series} {incr n} {
    set result [insert_hold_cell $block $pin_name $margin $setup_margin $function_setup]
    if {$result eq ""} {
      return
    }
    lassign $result new_hold new_setup
    if {$new_hold >= $margin} {
      return
    }
    if {$function_setup ne ""} {
      set function_setup $new_setup
    }
  }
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
  insert_hold_endpoint $block $name $::insert_hold_margin $::insert_hold_setup_margin
}
report_worst_slack -max
report_worst_slack -min
report_tns
unset_case_analysis [get_ports scan_en]

# Hold in shift and capture, on those modes' constraints, for the paths that only the tester's clocking times
# (top-route-11's sign-off: -6.1 ps at the fast corner from rst_n into u_core_reset_sync.meta_q, whose hold the
# function's reset exception leaves out). As in the global-route stage (flow/sayama_rpe/grt_settings.tcl), the
# paths that every mode times alike at 1 GHz, from the channel, job and bus inputs, to the outputs and into the
# partitions, stay with the function's repair above, and the function's hold exceptions that these modes lack
# are taken off first. An endpoint gets a cell only where the function's setup at it has more than
# ::insert_test_setup_floor ps, read on the function's constraints before, and again after, in this session.
set ::insert_test_setup_floor 50
# a partition's shift and capture hold is repaired at its global route, and its own SDC has none of these ports
set ::insert_test_modes [expr {$::env(LEVEL) eq "sayama_rpe" ? {shift capture} : {}}]
# the partitions' input pins that the hold checks time (as grt_timed_partition_inputs of the global-route stage)
proc insert_timed_partition_inputs {} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rpe_partition" *] -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {![regexp {/(clk|tck)$} [get_full_name $pin]] && $slack ne "" && $slack ne "INF" && $slack < 1e6} {
      lappend pins $pin
    }
  }
  return $pins
}
proc insert_test_mode_sdc {mode} {
  unset_path_exceptions -from [get_ports {rst_n hresetn}]
  unset_path_exceptions -from [get_clocks clk] -to [get_clocks hclk]
  unset_path_exceptions -from [get_clocks hclk] -to [get_clocks clk]
  read_sdc [file join [file dirname $::env(SDC_FILE)] $mode.sdc]
  set_propagated_clock [all_clocks]
  set functional [get_ports -filter "direction == input" {ch* job_* hsel haddr* htrans* hwrite hsize* hwdata* hready}]
  set_false_path -hold -from $functional
  set_false_path -hold -to [all_outputs]
  set_false_path -hold -to [insert_timed_partition_inputs]
}
proc insert_function_sdc {} {
  set functional [get_ports -filter "direction == input" {ch* job_* hsel haddr* htrans* hwrite hsize* hwdata* hready}]
  unset_path_exceptions -hold -from $functional
  unset_path_exceptions -hold -to [all_outputs]
  unset_path_exceptions -hold -to [get_pins -of_objects [get_cells -filter "ref_name == rpe_partition" *] -filter "direction == input"]
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
set test_short {}
foreach mode $::insert_test_modes {
  insert_test_mode_sdc $mode
  puts "insert: hold on the $mode mode's constraints"
  report_worst_slack -min
  foreach path [find_timing_paths -path_delay min -slack_max $::insert_hold_margin -group_path_count 100 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {![get_property $endpoint is_port]} {
      dict set test_short [get_full_name $endpoint] $mode
    }
  }
  insert_function_sdc
}
set_case_analysis 0 [get_ports scan_en]
set test_endpoints {}
dict for {name mode} $test_short {
  set setup [get_property [get_pins $name] slack_max]
  if {$setup eq "" || $setup eq "INF"} {
    set setup 1e6
  }
  if {$setup > $::insert_test_setup_floor} {
    lappend test_endpoints [list $name $setup]
  } else {
    puts [format "insert: %s short of hold in %s, left: the function's setup there is %.2f ps" $name $mode $setup]
  }
}
unset_case_analysis [get_ports scan_en]
foreach endpoint $test_endpoints {
  lassign $endpoint name setup
  insert_test_mode_sdc [dict get $test_short $name]
  insert_hold_endpoint $block $name $::insert_hold_margin $::insert_hold_setup_margin $setup
  insert_function_sdc
}
puts "insert: [llength $test_endpoints] endpoints short of hold in shift or capture taken"
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min
report_tns
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators

if {[info exists ::env(INSERT_DRY)] && $::env(INSERT_DRY)} {
  puts "insert: INSERT_DRY set, stopping before the placement and the reroute; nothing written"
  exit
}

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

# Pin access around the new cells. In partition-route-12's two trials the reroute stood at 0 violations before
# its first pass, at 172 and 132 after its first two, and stopped in its third on a pin without access point
# (DRT-1231) at u_prefix_sum.g_group[2].group_store[64]$_DFF_P_/D, on a net that no edit had touched. The wires
# of every signal net on a cell within the margin of a new, resized or moved cell (the same row and the rows next
# to it) are therefore routed again, and so is each net on a pin listed below, which is a pin that a reroute of
# this stage has reported without access point, at the level named. Clock nets keep their wires. The top's
# reroute in top-route-14, with its neighbours routed again (159 nets), stood at 1,141 and 234 violations after
# two passes of about 23 minutes each and stopped in the third on DRT-1231 at
# u_job_queue.queue_job[1][108]$_DFFE_PP_/D; the top therefore reroutes only that pin's net beside the nets it
# touches, as top-route-12 did without the list (0 violations after four passes). With that, top-route-14's
# fifth insertion run stood at 736 and 204 violations after two passes and stopped in its third on DRT-1231 at
# u_job_queue.skid_entry[0][80]$_DFFE_PP_/SE (a scan-enable net of 25 pins, about 30 um from the nearest new
# cell), which the list now names too.
if {$::env(LEVEL) eq "rpe_partition"} {
  set ::insert_ripup_margin_x 2.0
  set ::insert_ripup_margin_y 0.27
  set ::insert_access_pins [list {u_prefix_sum.g_group\[2\].group_store\[64\]$_DFF_P_/D}]
} else {
  set ::insert_ripup_margin_x ""
  set ::insert_ripup_margin_y ""
  set ::insert_access_pins [list {u_job_queue.queue_job\[1\]\[108\]$_DFFE_PP_/D} \
    {u_job_queue.skid_entry\[0\]\[80\]$_DFFE_PP_/SE}]
}
set dbu [$block getDefUnits]
set changed_boxes {}
foreach inst [expr {$::insert_ripup_margin_x eq "" ? {} : [$block getInsts]}] {
  set name [$inst getName]
  if {[dict exists $before_master $name] && [dict get $before_master $name] eq [[$inst getMaster] getName] &&
      [dict get $before_location $name] eq [$inst getLocation]} {
    continue
  }
  set box [$inst getBBox]
  lappend changed_boxes [list \
    [expr {[$box xMin] - round($::insert_ripup_margin_x * $dbu)}] [expr {[$box yMin] - round($::insert_ripup_margin_y * $dbu)}] \
    [expr {[$box xMax] + round($::insert_ripup_margin_x * $dbu)}] [expr {[$box yMax] + round($::insert_ripup_margin_y * $dbu)}]]
}
set neighbour_nets 0
foreach inst [expr {$::insert_ripup_margin_x eq "" ? {} : [$block getInsts]}] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set near 0
  foreach changed $changed_boxes {
    lassign $changed x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      set near 1
      break
    }
  }
  if {!$near} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && ![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] 1
      incr neighbour_nets
    }
  }
}
puts "insert: [llength $changed_boxes] changed cells, $neighbour_nets nets of the cells beside them routed again"
foreach pin $::insert_access_pins {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "insert: no cell for the listed pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "insert: no net on the listed pin $pin"
  }
  dict set touched [[$iterm getNet] getName] 1
  puts "insert: net [[$iterm getNet] getName] on $pin routed again"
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
