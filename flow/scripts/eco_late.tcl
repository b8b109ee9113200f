# The top's last repair on the routed database, after the swaps that follow the insertion stage (5_eco2.odb to
# 5_eco3.odb), for what a session timed as sign-off times it reads there and the flow's own session does not.
#
# top-route-15's 5_eco2.odb, timed one corner at a time on its extraction as sign-off times it, read:
# - slew 601.5 ps at wire8272/A (limit 320 ps). The insertion stage's repeater for that pin (insert_slew_7,
#   BUFx16f_ASAP7_75t_SL at (282.3, 137.0) um) drives a net that its reroute laid on M2 (146 um) and M3 (129 um)
#   around partition 6, where the wire it replaced had run on M6 and M7 (274 um, 325.6 ps at sign-off). Each pin
#   within ::late_slew_margin of the limit whose net has one load gets another repeater, outside the partitions,
#   at half the wire's length counted along its segments in the order that the database stores them. That
#   order need not run from the driver to the load: on top-route-15's net the point fell 55 um along the
#   route of 275 um, and the 219 um after it, again on M2 and M3, read 455.3 ps.
# - setup -0.21 ps at the slow corner at partition 7's ch_req_ready, where the flow's three-corner session read
#   +2.61 ps: there the port budgets' reference register, which at_mean_arrival picks nearest the mean arrival
#   over all loaded corners, is u_job_queue.bus_job[1][158] (822.2 ps at the slow corner), and a session of the
#   slow corner alone picks one 2.8 ps later. A partition whose input pins keep less setup than
#   ::late_skew_setup_margin at the slow corner, with more hold than ::late_skew_hold_floor at the fast one, has
#   the buffer that drives its clk pin tried one threshold slower, which moves its registers later; the swap is
#   kept where the partition's least input setup rises and no check's worst slack falls below the guard of the
#   swaps after routing (eco_guard in flow/sayama_rpe/eco_settings.tcl).
set scripts $::env(RPE_ROOT)/flow/scripts
set stage_dir $::env(STAGE_DIR)
source $scripts/corners.tcl
source $scripts/checks.tcl

read_db $stage_dir/5_eco2.odb
source $scripts/settings.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]
set reports $stage_dir/reports
file mkdir $reports

set ::late_slew_limit 320
set ::late_slew_margin 10
set ::late_long_um 120
set ::late_skew_setup_margin 5
set ::late_skew_hold_floor 15
set ::late_route_passes 10

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M2 0.4

# the extraction of 5_insert.odb, whose wires the swaps to 5_eco2.odb kept, read before the SDC as sign-off
# reads it
foreach corner $corners {
  read_spef -corner $corner $stage_dir/5_eco2_input.spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "late: port budgets of [lindex [split $key ,] 0] count from [lindex [split $key ,] 1]"
}
set ::scripts $scripts
source [file join $scripts .. $::env(LEVEL) eco_settings.tcl]
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -violators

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

# Partition clock skew, on the extraction, before any net loses its wires.
proc late_partition_inputs {cell} {
  set setup 1e6
  set hold 1e6
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[regexp {/(clk|tck)$} [get_full_name $pin]]} {
      continue
    }
    set s [get_property $pin slack_max]
    set h [get_property $pin slack_min]
    if {[string is double -strict $s] && $s < $setup} {
      set setup $s
    }
    if {[string is double -strict $h] && $h < $hold} {
      set hold $h
    }
  }
  return [list $setup $hold]
}
proc late_slower_twin {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem vt]} {
    return ""
  }
  set slower [dict get {SL L L R R {}} $vt]
  if {$slower eq ""} {
    return ""
  }
  return $stem$slower
}
set skew_swaps 0
foreach cell [get_cells -filter "ref_name == rpe_partition" *] {
  lassign [late_partition_inputs $cell] setup hold
  if {$setup >= $::late_skew_setup_margin || $hold <= $::late_skew_hold_floor} {
    continue
  }
  set pin [get_pins "[get_full_name $cell]/clk"]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set before [$inst getMaster]
  set twin [late_slower_twin [$before getName]]
  if {$twin eq "" || [[ord::get_db] findMaster $twin] eq "NULL"} {
    puts [format "late: %s inputs setup %.2f ps, hold %.2f ps; its clock driver %s has no slower twin" \
            [get_full_name $cell] $setup $hold [$inst getName]]
    continue
  }
  set checks [eco_checks]
  $inst swapMaster [[ord::get_db] findMaster $twin]
  lassign [late_partition_inputs $cell] new_setup new_hold
  set new_checks [eco_checks]
  if {$new_setup > $setup + 0.5 && [eco_guard $checks $new_checks]} {
    incr skew_swaps
    puts [format "late: %s clock driver %s %s -> %s, inputs setup %.2f -> %.2f ps, hold %.2f -> %.2f ps" \
            [get_full_name $cell] [$inst getName] [$before getName] $twin $setup $new_setup $hold $new_hold]
  } else {
    $inst swapMaster $before
    puts [format "late: %s clock driver %s to %s left: inputs setup %.2f -> %.2f ps, checks %s -> %s" \
            [get_full_name $cell] [$inst getName] $twin $setup $new_setup $checks $new_checks]
  }
}
puts "late: $skew_swaps partition clock drivers swapped"
report_worst_slack -max
report_worst_slack -min

# Slew: the point at half a net's routed length, walking the wire's segments in the order stored.
proc late_wire_segments {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT ||
        $op == $odb::dbWireDecoder_VWIRE} {
      set previous ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$previous ne ""} {
        lappend segments [list {*}$previous {*}[lrange $point 0 1]]
      }
      set previous [lrange $point 0 1]
    }
  }
  return $segments
}
proc late_wire_middle {segments} {
  set total 0
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set half [expr {$total / 2.0}]
  set walked 0
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$walked + $length >= $half && $length > 0} {
      set f [expr {($half - $walked) / double($length)}]
      return [list [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}] $total]
    }
    set walked [expr {$walked + $length}]
  }
  return ""
}
# a point within the halo of a partition moves out to the halo's edge, across the nearer side; one that lies
# deeper inside a partition than the halo (a wire over it) is left
proc late_outside_blocks {block x y halo} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set depth [expr {min($x - $x0, $x1 - $x, $y - $y0, $y1 - $y)}]
    if {$depth > 2 * $halo} {
      return ""
    }
    if {$depth == $x - $x0} {
      set x $x0
    } elseif {$depth == $x1 - $x} {
      set x $x1
    } elseif {$depth == $y - $y0} {
      set y $y0
    } else {
      set y $y1
    }
  }
  return [list $x $y]
}
set dbu [$block getDefUnits]
set bound [expr {$::late_slew_limit - $::late_slew_margin}]
set slew_nets [dict create]
foreach pin [get_pins -quiet *] {
  if {[get_property $pin direction] ne "input" || [llength [get_property $pin clocks]] > 0} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $bound} {
    continue
  }
  dict set slew_nets [get_full_name [get_nets -of_objects $pin]] [list [get_full_name $pin] $slew $pin]
}
set repeaters 0
dict for {name record} $slew_nets {
  lassign $record pin_name slew sta_pin
  set target [sta::sta_to_db_pin $sta_pin]
  set net [$target getNet]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] != 1 || [llength [$net getBTerms]]} {
    puts [format "late: slew %s %.1f ps on %s, not a net of one driver and one load, left" $pin_name $slew $name]
    continue
  }
  set middle [late_wire_middle [late_wire_segments $net]]
  if {$middle eq ""} {
    puts [format "late: slew %s %.1f ps on %s, which has no routed wire, left" $pin_name $slew $name]
    continue
  }
  lassign $middle mx my total
  set place [late_outside_blocks $block $mx $my [expr {2 * $dbu}]]
  if {$place eq ""} {
    puts [format "late: slew %s %.1f ps on %s, whose wire's middle (%.1f, %.1f) um lies over a partition, left" \
            $pin_name $slew $name [expr {$mx / $dbu}] [expr {$my / $dbu}]]
    continue
  }
  lassign $place px py
  set master [expr {$total / 2.0 > $::late_long_um * $dbu ? "BUFx16f_ASAP7_75t_SL" : "BUFx6f_ASAP7_75t_SL"}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "late_slew_[incr repeaters]"]
  set new [odb::dbNet_create $block "late_slew_net_$repeaters"]
  $target disconnect
  $target connect $new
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
  puts [format "late: slew %s %.1f ps on %s (%.1f um of wire): %s at the wire's middle, (%.1f, %.1f) um" \
          $pin_name $slew $name [expr {$total / $dbu}] $master [expr {$px / $dbu}] [expr {$py / $dbu}]]
}
puts "late: $repeaters repeaters added"

if {[info exists ::env(LATE_DRY)] && $::env(LATE_DRY)} {
  puts "late: LATE_DRY set, stopping before the placement and the reroute; nothing written"
  exit
}

# only new cells move while the placement is made legal
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_master $name]} {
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

# wires of every net whose pins changed or moved are routed again; a swap keeps its wires
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_master $name] && [dict get $before_location $name] eq [$inst getLocation]} {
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
puts "late: [dict size $touched] nets touched, $destroyed wires removed"

global_route -end_incremental -allow_congestion -congestion_report_file $reports/late_congestion.rpt
detailed_route -output_drc $reports/late_drc.rpt -verbose 1 -droute_end_iter $::late_route_passes
global_connect
check_supplies $block
write_db $stage_dir/5_eco3.odb
