set scripts [file dirname [info script]]
set stage_dir $::env(STAGE_DIR)
set view $::env(VIEW)
set ::env(FLOW_CORNERS) [expr {$view eq "lef" ? "slow" : $view}]
source $scripts/corners.tcl

read_db $stage_dir/$::env(SOURCE).odb
source $scripts/settings.tcl

# the top's wires drive the ports, so the views carry no driver of their own
set ::sdc_ideal_drivers 1
set ::sdc_timing_view 1
set ::clock_tree_built [expr {$::env(SOURCE) in {4_cts 6_final}}]
read_sdc $::env(SDC_FILE)

# the final views carry the tree's latency and the extracted wires, the clock-tree ones the tree's latency and
# estimated wires, the placed ones ideal clocks and estimated wires
if {$::env(SOURCE) eq "6_final"} {
  read_spef $stage_dir/6_final.spef
  set_propagated_clock [all_clocks]
} elseif {$::env(SOURCE) eq "4_cts"} {
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(LEVEL).lef

  # the obstructions cover the whole die, so that a view written before routing and fill blocks the same
  # area as the final one and the top never routes in the strip along the partition's edge
  set dbu [[ord::get_db_block] getDefUnits]
  set die [[ord::get_db_block] getDieArea]
  set die_rect [format "RECT  %g %g %g %g ;" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set lef [open $view_dir/$::env(LEVEL).lef]
  set lines [split [read $lef] "\n"]
  close $lef
  set in_obs 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*(RECT|POLYGON)} $line]} {
      if {[lindex $out end] eq "     $die_rect"} {
        continue
      }
      set line "     $die_rect"
    }
    lappend out $line
  }
  set lef [open $view_dir/$::env(LEVEL).lef w]
  puts -nonewline $lef [join $out "\n"]
  close $lef
} else {
  write_timing_model -library_name $::env(LEVEL)_$view -cell_name $::env(LEVEL) $view_dir/$::env(LEVEL)_$view.lib

  # mean clk arrival at the registers next to the ports, through buffers, which the top's tree aims the clk
  # pin at; the test-mode inputs, which reach every flop, are left out
  proc port_registers {net direction} {
    set found {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne $direction} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set clock [get_pins -quiet -of_objects $inst -filter "is_register_clock==1"]
      if {[llength $clock]} {
        lappend found {*}$clock
      } elseif {[regexp {^(BUF|INV|HB)} [get_property $inst ref_name]]} {
        set next [get_pins -of_objects $inst -filter [expr {$direction eq "input" ? "direction==output" : "direction==input"}]]
        lappend found {*}[port_registers [get_nets -of_objects $next] $direction]
      }
    }
    return $found
  }
  set clock_pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in {clk tck scan_en test_mode} || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
    lappend clock_pins {*}[port_registers [get_nets [$net getName]] $direction]
  }
  set total 0.0
  set count 0
  foreach pin [lsort -unique $clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "no clk register next to a port"
  }
  set report [open $view_dir/$::env(LEVEL)_$view.clock w]
  puts $report [format "clk %d %.1f" $count [expr {$total / $count}]]
  close $report
  puts [format "mean clk arrival at %d port registers: %.1f ps" $count [expr {$total / $count}]]
}
