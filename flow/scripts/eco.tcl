set scripts [file dirname [info script]]
set stage_dir $::env(STAGE_DIR)
source $scripts/corners.tcl
source $scripts/checks.tcl

# the database repaired and the one written, by stage name; a level may run the stage again on a later database
set source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_route"}]
set target [expr {[info exists ::env(ECO_TARGET)] ? $::env(ECO_TARGET) : "5_eco"}]
read_db $stage_dir/$source.odb
source $scripts/settings.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]
set reports $stage_dir/reports
file mkdir $reports

# margins in ps; the repair on global-route parasitics has taken most misses, and flat timing reads a block's
# hold a few ps worse than the block alone
set ::eco_setup_margin 5
set ::eco_hold_margin 5
set ::eco_hold_buffer_percent 2
set ::eco_route_passes 8
set ::eco_reroute 0
# the port registers' clock arrivals are brought within this many ps of their mean by threshold swaps on their
# clock branches (flow/scripts/port_skew.tcl); empty leaves them
set ::eco_port_skew_target ""
# drivers of data nets within this many percent of the slew limit are swapped to a faster threshold where hold
# allows (flow/scripts/slew_swap.tcl); empty leaves them
set ::eco_slew_swap_margin ""
# endpoints with less than this many ps of hold slack have their data cells swapped to a slower threshold where
# setup keeps eco_setup_margin (flow/scripts/hold_swap.tcl); empty leaves them
set ::eco_hold_swap_margin ""
# Sign-off reads the extraction before the SDC, so that the port budgets' reference register (at_mean_arrival)
# is the one nearest the mean of the routed arrivals; read before the extraction, as here by default, the SDC
# names the register nearest the mean without wire parasitics. 1 reads the SDC after the extraction.
set ::eco_sdc_after_parasitics 0
set level_settings [file join $scripts .. $::env(LEVEL) eco_settings.tcl]
if {[file exists $level_settings]} {
  source $level_settings
}
if {!$::eco_sdc_after_parasitics} {
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M2 0.4

# extracted parasitics of the routed database, one corner at a time
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/${target}_input.spef
foreach corner $corners {
  read_spef -corner $corner $stage_dir/${target}_input.spef
}
if {$::eco_sdc_after_parasitics} {
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "eco: port budgets of [lindex [split $key ,] 0] count from [lindex [split $key ,] 1]"
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns

# the slew limit of the level's SDC
proc eco_slew_limit {} {
  foreach sdc [glob [file join [file dirname $::env(SDC_FILE)] *.sdc]] {
    set file [open $sdc]
    set text [read $file]
    close $file
    if {[regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} $text -> limit]} {
      return $limit
    }
  }
  error "no set_max_transition on the design in [file dirname $::env(SDC_FILE)]"
}

# Without a reroute, setup is repaired by threshold swaps alone, which keep every cell's footprint and pins, so
# the routed wires stand; the swaps are listed and applied to the routed database in a session of their own,
# because the global router's incremental mode dropped the wires of all 67 nets on the swapped cells. The
# reroute of partition-route-5's ECO (26 cells added, 176 nets touched) took up every net's guide and stood at
# 750,096 violations after 30% of its first pass; it was stopped.
if {!$::eco_reroute} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  # the global router follows each swap once it is started, and the resizer stopped on a swap without it
  global_route -start_incremental
  if {$::eco_port_skew_target ne ""} {
    source $scripts/port_skew.tcl
    port_skew_swap $::eco_port_skew_target
    report_worst_slack -max
    report_worst_slack -min
  }
  if {$::eco_slew_swap_margin ne ""} {
    source $scripts/slew_swap.tcl
    slew_swap [eco_slew_limit] $::eco_slew_swap_margin $::eco_hold_margin
    report_check_types -max_slew -violators
  }
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $::eco_setup_margin -sequence vt_swap -max_passes 20
  # the repair may still size a cell up, which would need a reroute; such a cell keeps its footprint and takes
  # the new cell's threshold instead, where the library has that twin
  set twinned 0
  foreach inst [$block getInsts] {
    set before [[ord::get_db] findMaster [dict get $masters [$inst getName]]]
    set after [$inst getMaster]
    if {$before eq $after || ([$before getWidth] == [$after getWidth] && [$before getHeight] == [$after getHeight])} {
      continue
    }
    set twin [$before getName]
    if {[regexp {_(SL|L|R)$} [$after getName] -> vt]} {
      regsub {_(SL|L|R)$} [$before getName] _$vt twin
    }
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
      set twin [$before getName]
    }
    $inst swapMaster [[ord::get_db] findMaster $twin]
    puts "eco: [$inst getName] sized up to [$after getName], kept at its footprint as $twin"
    incr twinned
  }
  if {$twinned} {
    report_worst_slack -max
  }
  # a level's own threshold swaps, defined in its eco_settings.tcl, run here, after the setup swaps and before
  # the hold swaps
  if {[info procs eco_level_swaps] ne ""} {
    eco_level_swaps $block
    report_worst_slack -max
    report_worst_slack -min
  }
  if {$::eco_hold_swap_margin ne ""} {
    report_worst_slack -min
    source $scripts/hold_swap.tcl
    hold_swap $::eco_hold_swap_margin $::eco_setup_margin
  }
  set swapped 0
  set listing [open $stage_dir/${target}_swaps.txt w]
  set refused 0
  foreach inst [$block getInsts] {
    set before [[ord::get_db] findMaster [dict get $masters [$inst getName]]]
    set after [$inst getMaster]
    if {$before eq $after} {
      continue
    }
    # the repair may still size a cell up, which would need a reroute; such a change is left out
    if {[$before getWidth] != [$after getWidth] || [$before getHeight] != [$after getHeight]} {
      incr refused
      continue
    }
    puts $listing "[$inst getName] [$after getName]"
    incr swapped
  }
  close $listing
  puts "eco: $swapped cells swapped to another threshold, $refused resized cells left out, no cell added or moved"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  exec openroad -python -no_init -exit $scripts/apply_swaps.py $stage_dir/$source.odb $stage_dir/${target}_swaps.txt \
    $stage_dir/$target.odb >@ stdout 2>@ stderr
  exit
}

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
set rewired {}

global_route -start_incremental
global_connect

# electrical repair with scan_en free, so that its SE trees count, then setup with scan_en held at 0 as every
# 1 GHz mode holds it, then hold with it free so that the shift paths into SI are repaired too
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::eco_setup_margin -max_passes 20
unset_case_analysis [get_ports scan_en]

# the lockup latches stay DLLx1, as the scan checks count them, but their nets may take hold buffers
set lockups {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [string match DLLx1_* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    lappend lockups $inst
  }
}
set_dont_use {DLLx2_ASAP7_75t_* DLLx3_ASAP7_75t_*}
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin $::eco_hold_margin -max_buffer_percent $::eco_hold_buffer_percent

# The shift mode's own constraints, at the tester's 10 ns, then take the hold misses that the 1 GHz setup
# budgets of scan_en and the chains kept from repair; scan_en is constant in every other mode.
read_sdc [file join [file dirname $::env(SDC_FILE)] shift.sdc]
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $::eco_hold_margin -max_buffer_percent $::eco_hold_buffer_percent
foreach inst $lockups {
  if {![string match DLLx1_* [[$inst getMaster] getName]]} {
    error "hold repair changed lockup latch [$inst getName] to [[$inst getMaster] getName]"
  }
  $inst setDoNotTouch 1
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
# no optimize_mirroring here: a routed cell turned over keeps its wires on the old pin positions (it turned
# 5,436 cells of the partition and 8,237 of the top, and the reroute started from 24,994 violations)
global_connect
check_placement -verbose

# wires of every net whose pins changed or moved are routed again
set touched [dict create]
foreach name $rewired {
  dict set touched $name 1
}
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
puts "eco: $added cells added, $resized resized, $moved moved, [dict size $touched] nets touched, $destroyed wires removed"

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -droute_end_iter $::eco_route_passes
global_connect
check_supplies $block
write_db $stage_dir/$target.odb
