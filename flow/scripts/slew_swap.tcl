# Electrical repair on the routed database by threshold swaps, sourced by flow/scripts/eco.tcl. A swap keeps the
# cell's footprint and pins, so the routed wires stand. partition-route-8 read 21 slew misses at the slow corner
# on four data nets, which its global-route stage had left: two HB4xp67_R hold cells on 24 um nets (366.2 ps at
# the load) and two LVT buffers with 14 and 15 loads. On that run's extraction, swapping hold4704 to HB4xp67_L
# took its load to 302.1 ps and left 180.0 ps of hold slack at its output, while the buffers, whose loads lie on
# resistive wires, came only to 348.1 and 322.8 ps as SLVT: those need the global-route stage's repair.

# faster thresholds of the same cell, fastest last
proc slew_swap_faster {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
    return {}
  }
  switch $vt {
    R { return [list ${stem}L ${stem}SL] }
    L { return [list ${stem}SL] }
    default { return {} }
  }
}

# the worst slew over a driver's pin and its loads, at any corner
proc slew_swap_worst {driver} {
  set worst [get_property $driver slew_max]
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  return $worst
}

# Drivers of data nets whose worst slew lies within margin percent of the limit are swapped to the first faster
# threshold that brings the net under that bound, or else to the fastest that helps; a swap that leaves the
# driver's output with less hold slack than hold_floor ps, where it had more, is taken back. Clock nets are left
# to the port-skew swaps.
proc slew_swap {limit margin hold_floor} {
  set bound [expr {$limit * (1.0 - $margin / 100.0)}]
  set candidates {}
  foreach cell [get_cells -quiet *] {
    if {[slew_swap_faster [get_property $cell ref_name]] eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[get_nets -quiet -of_objects $driver] eq "" || [llength [get_property $driver clocks]] > 0} {
        continue
      }
      set worst [slew_swap_worst $driver]
      if {$worst > $bound} {
        lappend candidates [list $cell $driver $worst]
      }
    }
  }
  set swapped 0
  set kept 0
  foreach candidate [lsort -real -decreasing -index 2 $candidates] {
    lassign $candidate cell driver worst
    set master [get_property $cell ref_name]
    set hold [get_property $driver slack_min]
    set best $master
    set best_slew $worst
    foreach faster [slew_swap_faster $master] {
      set lib_cell [lindex [get_lib_cells -quiet */$faster] 0]
      if {$lib_cell eq ""} {
        continue
      }
      replace_cell $cell $lib_cell
      set slew [slew_swap_worst $driver]
      set new_hold [get_property $driver slack_min]
      if {$new_hold < $hold_floor && $new_hold < $hold} {
        continue
      }
      if {$slew < $best_slew} {
        set best $faster
        set best_slew $slew
      }
      if {$slew <= $bound} {
        break
      }
    }
    replace_cell $cell [lindex [get_lib_cells */$best] 0]
    if {$best eq $master} {
      incr kept
      puts [format "slew swap: %s (%s) kept, %.1f ps" [get_full_name $cell] $master $worst]
    } else {
      incr swapped
      puts [format "slew swap: %s %s -> %s, %.1f -> %.1f ps" [get_full_name $cell] $master $best $worst $best_slew]
    }
  }
  puts "slew swap: [llength $candidates] drivers over [format %.1f $bound] ps, $swapped swapped, $kept kept"
}
