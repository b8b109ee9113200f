# Hold repair on the routed database by threshold swaps, sourced by flow/scripts/eco.tcl. A swap keeps the
# cell's footprint and pins, so the routed wires stand. partition-route-9's flow extraction read +4.3 ps of hold
# on the whole partition and sign-off's read -1.06 ps at the fast corner, at ch_rd_data[131] into
# u_fill_drain.read_data[131] (port buffer, hold buffer and an SLVT wire buffer); the ECO stage without a reroute
# swapped setup only, so nothing there could add hold delay.

# the next slower threshold of the same cell
proc hold_swap_slower {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
    return ""
  }
  switch $vt {
    SL { return ${stem}L }
    L { return ${stem}R }
    default { return "" }
  }
}

# Endpoints with less than margin ps of hold slack have the data cells of their worst hold path swapped, one
# threshold step at a time, to a slower threshold; a swap is kept only where the cell's output keeps at least
# setup_floor ps of setup slack (or does not lose any, where it had less) and the endpoint's hold slack grows.
# Clock cells, don't-touch cells and the path's startpoint are left alone.
proc hold_swap {margin setup_floor {rounds 4}} {
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    # the timing brought up to date first: reading the path ends of a search made after the last round's swaps
    # crashed OpenROAD in two runs of this stage (in sta::Path::vertex, under get_property)
    sta::worst_slack_cmd min
    set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      puts "hold swap round $round: no endpoint under $margin ps"
      break
    }
    # the paths' pins are read out first: a swap updates the timing graph, under which a path object dies
    set work {}
    foreach end $ends {
      set endpoint [get_full_name [get_property $end endpoint]]
      set drivers {}
      # the startpoint's clock pin is the first point; data cells follow, output pins only
      foreach point [lrange [get_property $end points] 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port] &&
            [llength [get_property $pin clocks]] == 0} {
          lappend drivers [get_full_name $pin]
        }
      }
      lappend work [list $endpoint $drivers]
    }
    set swapped 0
    set tried [dict create]
    foreach item $work {
      lassign $item endpoint_name drivers
      set endpoint [get_pins -quiet $endpoint_name]
      if {$endpoint eq ""} {
        set endpoint [get_ports $endpoint_name]
      }
      foreach pin_name $drivers {
        set pin [get_pins $pin_name]
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $tried $name]} {
          continue
        }
        dict set tried $name 1
        set odb_inst [[ord::get_db_block] findInst $name]
        if {$odb_inst ne "NULL" && [$odb_inst isDoNotTouch]} {
          continue
        }
        set master [get_property $cell ref_name]
        set slower [hold_swap_slower $master]
        if {$slower eq ""} {
          continue
        }
        set lib_cell [lindex [get_lib_cells -quiet */$slower] 0]
        if {$lib_cell eq ""} {
          continue
        }
        set setup [get_property $pin slack_max]
        set hold [get_property $endpoint slack_min]
        replace_cell $cell $lib_cell
        set new_setup [get_property $pin slack_max]
        set new_hold [get_property $endpoint slack_min]
        if {($new_setup < $setup_floor && $new_setup < $setup) || $new_hold <= $hold} {
          replace_cell $cell [lindex [get_lib_cells */$master] 0]
          continue
        }
        incr swapped
        puts [format "hold swap: %s %s -> %s, hold %.2f -> %.2f ps at %s, setup %.1f -> %.1f ps" $name $master \
          $slower $hold $new_hold [get_full_name $endpoint] $setup $new_setup]
      }
    }
    puts "hold swap round $round: [llength $ends] endpoints under $margin ps, $swapped cells swapped"
    incr total $swapped
    if {$swapped == 0} {
      break
    }
  }
  puts "hold swap: $total cells swapped to a slower threshold"
}
