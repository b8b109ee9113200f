# the top's repair after routing, sourced by flow/scripts/eco.tcl

# top-route-4 missed the port registers' 50 ps bound by 20.0 ps at the slow corner (u_job_queue.skid_entry)
set ::eco_port_skew_target 35

# top-route-7's sign-off read setup 38.9 ps short at the slow corner at ch4_rd_valid into partition 4, hold
# 31.3 ps short at the fast corner from tms into u_tap.state_q[8], and slew over 320 ps at 11 pins at the slow
# corner (424.2 ps at _27157_/B); what the global-route stage leaves is swapped: drivers near the slew limit to
# a faster threshold where hold allows, and the data cells of endpoints under 10 ps of hold to a slower one
# where setup keeps its margin
set ::eco_slew_swap_margin 5
set ::eco_hold_swap_margin 10

# top-route-10's final report read partition 0's output ch0_wr_data[236] at -25.5 ps where sign-off read -9.5 ps,
# and the job inputs into u_job_queue.skid_entry at +5.8 ps where sign-off read -10.2 ps: the flow's session read
# its SDC before the extraction, and at_mean_arrival then named u_job_queue.bus_job[1][44], 16.0 ps before the
# mean of the routed arrivals at the slow corner, as the port budgets' reference register; sign-off, which reads
# the extraction first, named u_job_queue.bus_job[1][15], 0.02 ps from it. Read after the extraction, the SDC
# names sign-off's register, and the figures of this session equal sign-off's.
set ::eco_sdc_after_parasitics 1

# The kit's hold cells are barred from synthesis by the stock *xp* pattern. On the routed database they are
# released for threshold swaps, which keep the footprint: in top-route-10 two HB4xp67 of the RVT flavour
# (254 ps at the slow corner) stood on each job input into u_job_queue.skid_entry[0][19], whose hold had 46 ps to
# spare at the fast corner while its setup missed by 10.2 ps.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Clock skew by threshold swaps on the routed tree. The top's registers hang under taps that the trunk feeds
# through chains of delay buffers (flow/scripts/clock_trunk.tcl), and each partition's clk pin at the end of
# a chain of its own; the routed arrivals lean from the tree stage's estimate. top-route-10's sign-off read
# hold 9.9 ps short at the fast corner from u_job_queue.skid_entry[0][10] (tap 16, 446.7 ps) into
# u_job_queue.enq_job[10] (tap 1, 549.0 ps), where every data cell was already of the slowest threshold, and
# setup 10.2 ps short into skid_entry from the job inputs. For the worst endpoint, each clock cell of the
# launching and the capturing register's branch below the trunk's shared buffers is tried one threshold step
# in the direction that helps it (a hold miss: the launching branch slower or the capturing one faster; a setup
# miss the other way round), one at a time, and the step that raises the least slack over setup at the slow
# corner and hold at every corner the most is kept. The branches of the port budgets' reference registers are
# left alone, since every port's budget counts from them, as are steps that take a port register more than
# the port skew target from its corner's mean.
set ::eco_skew_trials 400
# in ps: a step may take no check's worst slack below this, nor any lower than it stood
set ::eco_skew_margin 5

proc eco_worst {} {
  set worst 1e6
  set kind ""
  set path ""
  foreach {delay corner} {max slow min fast min typical min slow} {
    foreach candidate [find_timing_paths -path_delay $delay -corner $corner] {
      set slack [get_property $candidate slack]
      if {$slack < $worst} {
        set worst $slack
        set kind $delay
        set path $candidate
      }
    }
  }
  return [list $worst $kind $path]
}

# the worst slack of each check: setup at the slow corner, hold at each corner
proc eco_checks {} {
  set checks {}
  foreach {delay corner} {max slow min fast min typical min slow} {
    lappend checks [worst_slack -$delay -corner $corner]
  }
  return $checks
}

# no check may end below the margin further than it stood before a step
proc eco_guard {before after} {
  foreach old $before new $after {
    if {$new < min($old, $::eco_skew_margin) - 0.01} {
      return 0
    }
  }
  return 1
}

proc eco_tns {} {
  set tns 0.0
  foreach {delay corner} {max slow min fast min typical min slow} {
    set tns [expr {$tns + [total_negative_slack -$delay -corner $corner]}]
  }
  return $tns
}

# the clock cells above a pin, nearest first, up to the trunk's shared buffers (which are not delay buffers)
proc eco_clock_branch {block iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set name [$driver getName]
    if {[regexp {^clkbuf_trunk_(root|[0-9]+)$} $name] || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}

# the clock pin that times a path's end or start: a register's CLK, or a partition's clk; empty for a port (the
# database's names escape the brackets that the timer's do not, so the instance is found through the timer)
proc eco_clock_iterm {block pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    return ""
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  foreach candidate {CLK clk} {
    set iterm [$inst findITerm $candidate]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# every register clock pin under a clock cell
proc eco_clock_sinks {inst} {
  set sinks {}
  set stack [list $inst]
  while {[llength $stack]} {
    set cell [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set net [[$cell findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]] && [string match clk* [$load getName]]} {
        lappend stack $load
      } else {
        lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc eco_arrival {pin_name corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner [get_pins $pin_name]
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
    return ""
  }
  return $arrival
}

# the failing paths' start, end and kind, worst first, up to count per check
proc eco_failing {count} {
  set found {}
  foreach {delay corner} {max slow min fast min typical min slow} {
    foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 -group_path_count $count \
                    -endpoint_path_count 1] {
      lappend found [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                       [get_full_name [get_property $path endpoint]] $delay]
    }
  }
  return [lsort -real -index 0 $found]
}

# the clock cells of a path's branches and the step that helps it on each
proc eco_steps {block start end kind} {
  set launch [eco_clock_iterm $block $start]
  set capture [eco_clock_iterm $block $end]
  set launch_cells [expr {$launch ne "" ? [eco_clock_branch $block $launch] : {}}]
  set capture_cells [expr {$capture ne "" ? [eco_clock_branch $block $capture] : {}}]
  set steps {}
  foreach cell $launch_cells {
    if {$cell ni $capture_cells} {
      lappend steps [list $cell [expr {$kind eq "min" ? "early" : "late"}]]
    }
  }
  foreach cell $capture_cells {
    if {$cell ni $launch_cells} {
      lappend steps [list $cell [expr {$kind eq "min" ? "late" : "early"}]]
    }
  }
  return $steps
}

# a step is better than another where it raises the least slack, or keeps it and lowers the negative slack
proc eco_better {worst tns than_worst than_tns} {
  expr {$worst > $than_worst + 0.05 || ($worst > $than_worst - 0.05 && $tns > $than_tns + 0.1)}
}

# One step on every top tap at once: the delay buffer nearest each tap that has a twin on that side. Moving all
# of the top's registers moves their mean, from which sign-off counts every port budget, against the
# partitions' clk pins: later, each partition's inputs gain hold and its outputs setup, and the partitions'
# registers come nearer the top's launch registers (clock_levels, within 60 ps; top-route-10 +49.4 to +66.8 ps).
proc eco_tap_chains {block} {
  set chains {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_tap_* [$inst getName]]} {
      lappend chains [eco_clock_branch $block [$inst findITerm A]]
    }
  }
  return $chains
}

proc eco_group_step {chains side} {
  set step {}
  foreach chain $chains {
    foreach cell $chain {
      set twin [port_skew_twin [[$cell getMaster] getName] $side]
      if {$twin ne "" && [[ord::get_db] findMaster $twin] ne "NULL"} {
        lappend step [list $cell [$cell getMaster] [[ord::get_db] findMaster $twin]]
        break
      }
    }
  }
  return $step
}

# Setup margin at the partitions' pins. The partition's timing views (write_timing_model) carry its internal
# delays without the SDC's on-chip derates (5% late, 5% early) and at an ideal input slew, so the top's
# sign-off reads a partition's boundary better than flat timing of both netlists does: top-route-14's sign-off
# read +25.95 ps at partition 7's cfg_meta_base[9], from u_job_queue.part_meta_base[219] through a wire of
# 74 ps slew into three HB4xp67 hold cells inside the partition (508 ps), and flat timing -51.9 ps there; at
# the view's ideal slew the partition alone reads that input 24 ps better than at 74 ps, and its hold
# constraint at ch_hit_req_valid is the derate-free 96.2 ps where the derated figure is 108.6 ps. Each path from
# a top register into a partition's input, or out of a partition's output, with less setup than
# ::eco_boundary_setup_margin at the slow corner has the top's data cells on its worst path swapped one
# threshold faster, one at a time, where the endpoint's setup rises and no check's worst slack falls below the
# guard (eco_guard). The channel inputs, whose paths start at a port and whose hold at partition 4 is the
# binding side, are left to the insertion stage.
set ::eco_boundary_setup_margin 60
set ::eco_boundary_trials 3000
proc eco_faster_twin {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem vt]} {
    return ""
  }
  set faster [dict get {R L L SL SL {}} $vt]
  if {$faster eq ""} {
    return ""
  }
  return $stem$faster
}
# an endpoint's setup slack, at a pin or at an output port
proc eco_end_setup {name} {
  set object [get_pins -quiet $name]
  if {[llength $object] != 1} {
    set object [get_ports $name]
  }
  return [get_property $object slack_max]
}
proc eco_boundary_swaps {block} {
  set partition_cells [get_cells -filter "ref_name == rpe_partition" *]
  set inputs [get_pins -of_objects $partition_cells -filter "direction == input"]
  set outputs [get_pins -of_objects $partition_cells -filter "direction == output"]
  # each search's paths are read at once, since the next search frees them
  set ends {}
  foreach through [list [list -to $inputs] [list -through $outputs]] {
    foreach path [find_timing_paths -path_delay max -corner slow {*}$through -slack_max $::eco_boundary_setup_margin \
                    -group_path_count 2000 -endpoint_path_count 1] {
      if {[get_property [get_property $path startpoint] is_port]} {
        continue
      }
      lappend ends [list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
                      [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]]
    }
  }
  set checks [eco_checks]
  set trials 0
  set kept 0
  set seen [dict create]
  puts "boundary swap: [llength $ends] paths of top registers into or out of the partitions under $::eco_boundary_setup_margin ps"
  foreach end [lsort -real -index 0 $ends] {
    lassign $end slack endpoint pins
    foreach pin_name $pins {
      if {$trials >= $::eco_boundary_trials} {
        break
      }
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin] != 1 || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_hierarchical] || [get_property $cell ref_name] eq "rpe_partition" ||
          [string match */* [get_full_name $cell]]} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      set name [$inst getName]
      if {[dict exists $seen $name] || [$inst isDoNotTouch] || [string match clk* $name] ||
          [llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} {
        continue
      }
      dict set seen $name 1
      set before [$inst getMaster]
      set twin [eco_faster_twin [$before getName]]
      if {$twin eq "" || [[ord::get_db] findMaster $twin] eq "NULL"} {
        continue
      }
      set old_setup [eco_end_setup $endpoint]
      $inst swapMaster [[ord::get_db] findMaster $twin]
      incr trials
      set new_setup [eco_end_setup $endpoint]
      set trial_checks [eco_checks]
      if {$new_setup > $old_setup + 0.5 && [eco_guard $checks $trial_checks]} {
        incr kept
        set checks $trial_checks
        puts [format "boundary swap: %s %s -> %s, setup %.2f -> %.2f ps at %s" $name [$before getName] $twin \
                $old_setup $new_setup $endpoint]
      } else {
        $inst swapMaster $before
      }
    }
  }
  puts "boundary swap: $kept cells swapped in $trials trials"
}

proc eco_level_swaps {block} {
  if {[info procs port_skew_twin] eq ""} {
    source $::scripts/port_skew.tcl
  }
  eco_boundary_swaps $block
  # scan_en is held at 0 here by the caller, as every 1 GHz mode holds it
  # the reference registers' branches
  set banned [dict create]
  foreach key [array names ::clock_arrival::chosen] {
    set iterm [eco_clock_iterm $block [lindex [split $key ,] 1]]
    if {$iterm ne ""} {
      foreach cell [eco_clock_branch $block $iterm] {
        dict set banned [$cell getName] 1
      }
    }
  }
  # the port registers' arrivals at each corner, against which a step is judged
  set arrivals [dict create]
  set means [dict create]
  foreach corner $::corners {
    set sum 0.0
    foreach cell [port_skew_registers] {
      set pin "[get_full_name $cell]/CLK"
      set arrival [eco_arrival $pin $corner]
      if {$arrival ne ""} {
        dict set arrivals $corner $pin $arrival
        set sum [expr {$sum + $arrival}]
      }
    }
    dict set means $corner [expr {$sum / [dict size [dict get $arrivals $corner]]}]
  }
  lassign [eco_worst] worst kind path
  set tns [eco_tns]
  set checks [eco_checks]
  puts [format "skew swap: least slack %.2f ps, negative slack %.1f ps in all; setup %s, hold %s ps" $worst $tns \
          [format %.2f [lindex $checks 0]] [join [lmap c [lrange $checks 1 end] {format %.2f $c}] /]]
  set trials 0
  set kept 0
  set chains [eco_tap_chains $block]
  puts "skew swap: [llength $chains] top taps"
  while {$worst < 0 && $trials < $::eco_skew_trials} {
    set progress 0
    # the top's taps all at once, later or earlier
    set best ""
    foreach side {early late} {
      set step [eco_group_step $chains $side]
      if {![llength $step]} {
        continue
      }
      foreach change $step {
        [lindex $change 0] swapMaster [lindex $change 2]
      }
      incr trials
      set trial_worst [lindex [eco_worst] 0]
      set trial_tns [eco_tns]
      set trial_checks [eco_checks]
      foreach change $step {
        [lindex $change 0] swapMaster [lindex $change 1]
      }
      if {[eco_guard $checks $trial_checks] && [eco_better $trial_worst $trial_tns $worst $tns] &&
          ($best eq "" || [eco_better $trial_worst $trial_tns [lindex $best 2] [lindex $best 3]])} {
        set best [list $step $side $trial_worst $trial_tns $trial_checks]
      }
    }
    if {$best ne ""} {
      lassign $best step side trial_worst trial_tns trial_checks
      foreach change $step {
        [lindex $change 0] swapMaster [lindex $change 2]
      }
      incr kept [llength $step]
      puts [format "skew swap: every top tap %s by one buffer (%d cells), least slack %.2f -> %.2f ps, negative slack %.1f -> %.1f ps" \
              [expr {$side eq "early" ? "later" : "earlier"}] [llength $step] $worst $trial_worst $tns $trial_tns]
      set worst $trial_worst
      set tns $trial_tns
      set checks $trial_checks
      continue
    }
    foreach failing [eco_failing 10] {
      lassign $failing slack start end kind
      set best ""
      foreach step [eco_steps $block $start $end $kind] {
        lassign $step cell side
        if {[dict exists $banned [$cell getName]]} {
          continue
        }
        set before [$cell getMaster]
        set twin [port_skew_twin [$before getName] $side]
        if {$twin eq "" || [[ord::get_db] findMaster $twin] eq "NULL"} {
          continue
        }
        $cell swapMaster [[ord::get_db] findMaster $twin]
        incr trials
        set trial_worst [lindex [eco_worst] 0]
        set trial_tns [eco_tns]
        set trial_checks [eco_checks]
        $cell swapMaster $before
        if {[eco_guard $checks $trial_checks] && [eco_better $trial_worst $trial_tns $worst $tns] &&
            ($best eq "" || [eco_better $trial_worst $trial_tns [lindex $best 2] [lindex $best 3]])} {
          set best [list $cell $twin $trial_worst $trial_tns $trial_checks]
        }
      }
      if {$best eq ""} {
        continue
      }
      lassign $best cell twin trial_worst trial_tns trial_checks
      set before [$cell getMaster]
      $cell swapMaster [[ord::get_db] findMaster $twin]
      # the port registers under the cell, against the port skew target at each corner: none may end beyond it
      # further from its corner's mean than it was
      set sinks [lsearch -all -inline -regexp [eco_clock_sinks $cell] {/CLK$}]
      set over ""
      set new_arrivals $arrivals
      set new_means $means
      foreach corner $::corners {
        set moved [dict create]
        set shift 0.0
        foreach pin $sinks {
          if {[dict exists $arrivals $corner $pin]} {
            set arrival [eco_arrival $pin $corner]
            set shift [expr {$shift + $arrival - [dict get $arrivals $corner $pin]}]
            dict set moved $pin $arrival
          }
        }
        set old_mean [dict get $means $corner]
        set mean [expr {$old_mean + $shift / [dict size [dict get $arrivals $corner]]}]
        dict for {pin arrival} $moved {
          set old [expr {[dict get $arrivals $corner $pin] - $old_mean}]
          set new [expr {$arrival - $mean}]
          if {abs($new) > $::eco_port_skew_target && abs($new) > abs($old)} {
            set over [format "%s at %+.1f ps from the mean at the %s corner" $pin $new $corner]
            break
          }
          dict set new_arrivals $corner $pin $arrival
        }
        if {$over ne ""} {
          break
        }
        dict set new_means $corner $mean
      }
      if {$over ne ""} {
        $cell swapMaster $before
        dict set banned [$cell getName] 1
        puts "skew swap: [$cell getName] to $twin left out, $over"
        continue
      }
      set arrivals $new_arrivals
      set means $new_means
      incr kept
      puts [format "skew swap: %s %s -> %s, least slack %.2f -> %.2f ps, negative slack %.1f -> %.1f ps (for %s to %s, %s %.2f ps)" \
              [$cell getName] [$before getName] $twin $worst $trial_worst $tns $trial_tns $start $end $kind $slack]
      set worst $trial_worst
      set tns $trial_tns
      set checks $trial_checks
      set progress 1
      break
    }
    if {!$progress} {
      break
    }
  }
  puts [format "skew swap: %d clock cells swapped in %d trials, least slack %.2f ps, negative slack %.1f ps" \
          $kept $trials $worst $tns]
}
