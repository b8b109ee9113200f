# Clock-branch threshold swaps for the port registers' arrival spread, sourced by flow/scripts/eco.tcl.
#
# Sign-off holds the registers on port paths within 5% of the period of their mean clock arrival at every
# corner, and each corner is measured here. A gated branch whose routed wires came later than the tree stage's estimate (partition-route-6:
# u_hit_port's response branch, 68.3 ps after the mean at the slow corner, 95 ps of it in one leaf wire) is
# brought forward by giving the clock cells on its path, from the register up to and including its clock gate,
# their SLVT twins; a twin keeps the footprint and pins, so the routed wires stand.

# the registers on port paths: those that an input port other than a clock reaches, and those that reach an
# output port
proc port_skew_registers {} {
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {![sta::is_clock [sta::get_port_pin $port]]} {
      lappend inputs $port
    }
  }
  set registers {}
  set pins [concat [get_fanout -from $inputs -endpoints_only -flat] \
              [get_fanin -to [get_ports -filter "direction == output"] -startpoints_only -flat]]
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(SDF|DFF|DHL|DLL)} [get_property $cell ref_name]]} {
      dict set registers [get_full_name $cell] $cell
    }
  }
  return [dict values $registers]
}

# the late arrival at a register's clock pin at one corner, for registers of the clock that sign-off's port
# budgets count from; a pin's arrival property is the worst over the loaded corners, so each corner's arrival is
# read from report_arrival
set ::port_skew_clock clk
proc port_skew_arrival {cell corner} {
  set pin [get_pins -quiet "[get_full_name $cell]/CLK"]
  if {$pin eq ""} {
    return ""
  }
  if {[lsearch -exact [get_name [get_property $pin clocks]] $::port_skew_clock] < 0} {
    return ""
  }
  sta::redirect_string_begin
  report_arrival -scene $corner $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($::port_skew_clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> arrival]} {
    error "no rising $::port_skew_clock arrival at [get_full_name $pin] in: $text"
  }
  return $arrival
}

# the clock cells from a register's clock pin up to its clock gate, or up to depth cells where there is none
proc port_skew_branch {cell depth} {
  set cells {}
  set pin [get_pins "[get_full_name $cell]/CLK"]
  while {[llength $cells] < $depth} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set inst [get_cells -of_objects $driver]
    set ref [get_property $inst ref_name]
    lappend cells $inst
    if {[string match ICG* $ref]} {
      break
    }
    if {![string match BUF* $ref]} {
      break
    }
    set pin [get_pins -of_objects $inst -filter "direction == input"]
  }
  return $cells
}

# the faster twin of a late branch's cell, or the slower one of an early branch's
proc port_skew_twin {ref side} {
  set order {SL L R}
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $ref -> stem vt]} {
    return ""
  }
  set k [expr {[lsearch -exact $order $vt] + ($side eq "late" ? -1 : 1)}]
  if {$k < 0 || $k >= [llength $order]} {
    return ""
  }
  return $stem[lindex $order $k]
}

# swaps clock cells on late branches until every corner's spread is within target_ps of that corner's mean, or
# nothing is left to swap; a register is late or early by its worst offset over the corners; returns the list
# of {instance master} swaps
proc port_skew_swap {target_ps {rounds 3}} {
  set swaps {}
  set registers [port_skew_registers]
  set corners $::corners
  for {set round 1} {$round <= $rounds} {incr round} {
    set offsets {}
    foreach corner $corners {
      set arrivals {}
      foreach cell $registers {
        set arrival [port_skew_arrival $cell $corner]
        if {$arrival ne ""} {
          lappend arrivals [list $cell $arrival]
        }
      }
      set sum 0.0
      foreach entry $arrivals {
        set sum [expr {$sum + [lindex $entry 1]}]
      }
      set mean [expr {$sum / [llength $arrivals]}]
      set latest 0.0
      set earliest 0.0
      foreach entry $arrivals {
        lassign $entry cell arrival
        set offset [expr {$arrival - $mean}]
        set latest [expr {max($latest, $offset)}]
        set earliest [expr {min($earliest, $offset)}]
        set name [get_full_name $cell]
        if {![dict exists $offsets $name]} {
          dict set offsets $name [list $cell $offset $offset]
        } else {
          lassign [dict get $offsets $name] cell low high
          dict set offsets $name [list $cell [expr {min($low, $offset)}] [expr {max($high, $offset)}]]
        }
      }
      puts [format "port skew round %d, %s corner: %d port registers, mean %.1f ps, latest %+.1f ps, earliest %+.1f ps" \
              $round $corner [llength $arrivals] $mean $latest $earliest]
    }
    set late {}
    set early {}
    dict for {name record} $offsets {
      lassign $record cell low high
      if {$high > $target_ps} {
        lappend late $cell
      } elseif {$low < -$target_ps} {
        lappend early $cell
      }
    }
    puts [format "port skew round %d: %d late and %d early by over %.0f ps at some corner" $round [llength $late] \
            [llength $early] $target_ps]
    if {$round == $rounds} {
      break
    }
    # a late branch is sped up from the register to its clock gate; an early one is slowed at its leaf and the
    # buffer above it only, since higher buffers feed registers on time
    set changed 0
    foreach {side cells depth} [list late $late 4 early $early 2] {
     foreach cell $cells {
      if {$side eq "early"} {
        puts "  early: [get_full_name $cell]"
      }
      foreach inst [port_skew_branch $cell $depth] {
        set name [get_full_name $inst]
        set twin [port_skew_twin [get_property $inst ref_name] $side]
        if {$twin eq "" || [dict exists $swaps $name]} {
          continue
        }
        set master [get_lib_cells */$twin]
        if {$master eq ""} {
          continue
        }
        replace_cell $inst [lindex $master 0]
        dict set swaps $name $twin
        incr changed
      }
     }
    }
    puts "port skew round $round: $changed clock cells swapped to another threshold"
    if {$changed == 0} {
      break
    }
  }
  return $swaps
}
