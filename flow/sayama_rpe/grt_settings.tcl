# the top's global-route stage, sourced by flow/scripts/grt.tcl

# each partition's part_id pins are tied at the top, and top-route-1 and -2 drove them from tie cells up to a
# partition's width away (slew up to 4.17 ns at the slow corner); each load gets a tie of its own beside it
set ::grt_tie_repair 1

# the scan_out ports lie at the west end of the south edge, up to 355 um from the partitions' chain ends
set ::grt_port_repeat_um 80

# TESTCTL's register and its copies, held at 1 on their outputs in the 1 GHz modes (func.sdc)
set ::grt_case_free {u_tap.test_mode* 1}

# The partitions' clock trunk is balanced on the placement estimate at the tree stage. Its second balance on
# global-route parasitics (trunk_rebalance) met its tolerance in three rounds, each an incremental route, but
# the stage's electrical repair after it stopped on "[ERROR EST-0104] inconsistent parasitics state". It
# stopped there again in a session without the freed TESTCTL copies, while a session without the rebalance
# passed that step, so the rebalance is off until it can be made inside the stage's one incremental route.
set ::grt_trunk_rebalance 0

# detailed routing raised slew over the global route's estimate at 52 pins of top-route-5 (468.1 ps at
# _21252_/C, wire-dominated nets in the west strip that met the estimate with a 10% margin), so the electrical
# repair aims a quarter under the limit, as the partition's does
set ::grt_slew_margin 25

# top-route-7's hold repair here added no buffer: with scan_en free its worst endpoints were SE pins (-62.9 ps),
# whose 1 GHz setup budget keeps any buffer off them, and it ended where it began; sign-off then read hold
# misses of up to 25.4 ps on the chain hops between top registers and 50.3 ps in shift and capture at hresetn
# into u_fabric_reset_sync.meta_q, a path those modes alone time. top-route-8 repaired hold with scan_en held
# at 0 and then on the shift and capture constraints (grt.tcl's ::grt_hold_by_mode), but that second repair also
# took the paths that every mode times alike and put hold cells on channel inputs that broke the function's
# setup (top-route-10's first run). Both repairs are therefore this file's own (grt_level_repair below), and
# grt.tcl's are off.
set ::grt_hold_by_mode 0


# Chain hops between registers under different taps of the two-tier tree (flow/scripts/clock_trunk.tcl) lose
# hold between this stage and sign-off, as their launch and capture clocks share only the trunk: top-route-8's
# stage ended at +10.4 ps of hold or more on every endpoint, and its sign-off read -37.2 ps at the fast corner on
# the hop from bist_step_q[2] into u_job_queue.part_meta_base[165]/SI. These SI pins, whose setup has most of a
# cycle to spare in every mode, are repaired to a margin of their own here. Hops under one tap share its tree
# down to their leaves, and their hold is left to the stage's margin.
set ::grt_cross_tap_hold_margin 50

# the net at the top of a clock pin's tree below the trunk: a tap's net, or the net that the port drives
proc grt_clock_top_net {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[string match clknet_tap_* [$net getName]] || [llength [$net getBTerms]] > 0} {
      return [$net getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# the register or latch whose output reaches a net through buffers, inverters and hold cells, or ""
proc grt_launching_register {net} {
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc grt_cross_tap_hold {block margin} {
  set candidates {}
  set hops 0
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} {
      continue
    }
    incr hops
    set launch [grt_launching_register [$si getNet]]
    if {$launch eq ""} {
      continue
    }
    set capture_top [grt_clock_top_net [$inst findITerm CLK]]
    set launch_top [grt_clock_top_net [$launch findITerm CLK]]
    if {$capture_top ne "" && $launch_top ne "" && $capture_top ne $launch_top} {
      lappend candidates [get_pins [$inst getName]/SI]
    }
  }
  set short 0
  set worst 1e30
  foreach pin $candidates {
    set slack [get_property $pin slack_min]
    set worst [expr {min($worst, $slack)}]
    if {$slack < $margin} {
      incr short
    }
  }
  puts [format "cross-tap hold: %d of %d chain hops cross taps, %d under %.0f ps (worst %.1f ps)" \
    [llength $candidates] $hops $short $margin $worst]
  if {$short == 0} {
    return
  }
  # every other endpoint is kept out of this repair by a hold exception, taken off after it
  set others [get_pins [all_registers -data_pins]]
  set kept {}
  foreach pin $candidates {
    dict set kept [get_full_name $pin] 1
  }
  set excluded {}
  foreach pin $others {
    if {![dict exists $kept [get_full_name $pin]]} {
      lappend excluded $pin
    }
  }
  lappend excluded {*}[grt_timed_partition_inputs]
  set_false_path -hold -to $excluded
  set_false_path -hold -to [all_outputs]
  repair_timing -hold -hold_margin $margin -max_buffer_percent 1
  unset_path_exceptions -hold -to $excluded
  unset_path_exceptions -hold -to [all_outputs]
  set worst 1e30
  foreach pin $candidates {
    set worst [expr {min($worst, [get_property $pin slack_min])}]
  }
  puts [format "cross-tap hold: worst %.1f ps after the repair" $worst]
}

# The tck tree's nets are clock nets, which the electrical repair leaves alone. In top-route-8 the net into the
# tree buffer wire8934, which the clock-net repair put at the end of a long wire, carried 368.2 ps of slew at
# sign-off (limit 320), and top-route-7's tck leaf beyond it 72.1 ps at the typical corner (limit 60). Each driver
# in the tree whose loads reach a quarter under the slew limit, or 65 ps at a register's clock pin, is sized up.
proc grt_tck_slew {block limit} {
  set sizes {BUFx2_ASAP7_75t BUFx3_ASAP7_75t BUFx4_ASAP7_75t BUFx4f_ASAP7_75t BUFx5_ASAP7_75t BUFx6f_ASAP7_75t BUFx8_ASAP7_75t BUFx10_ASAP7_75t BUFx12_ASAP7_75t BUFx12f_ASAP7_75t BUFx16f_ASAP7_75t}
  set inverters {INVx1_ASAP7_75t INVx2_ASAP7_75t INVx3_ASAP7_75t INVx4_ASAP7_75t INVx5_ASAP7_75t INVx6_ASAP7_75t INVx8_ASAP7_75t INVx11_ASAP7_75t INVx13_ASAP7_75t}
  set resized 0
  set over 0
  set nets [list [[$block findBTerm tck] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set worst_buffer 0.0
    set worst_clock 0.0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set inst [$iterm getInst]
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CLKBUF)} $master]} {
        set worst_buffer [expr {max($worst_buffer, $slew)}]
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        set worst_clock [expr {max($worst_clock, $slew)}]
      }
    }
    if {$worst_buffer <= 0.75 * $limit && $worst_clock <= 65.0} {
      continue
    }
    incr over
    if {$driver eq ""} {
      puts "tck tree: [$net getName], driven by the port, over the bound"
      continue
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(.*)_(L|R|SL)$} $master -> base vt]} {
      continue
    }
    set list [expr {[string match INV* $base] ? $inverters : $sizes}]
    set index [lsearch $list $base]
    if {$index >= 0 && $index < [llength $list] - 1} {
      set bigger [[ord::get_db] findMaster "[lindex $list [expr {$index + 1}]]_$vt"]
      if {$bigger ne "NULL"} {
        $driver swapMaster $bigger
        incr resized
      }
    }
  }
  puts "tck tree: $over nets over the bound, $resized drivers sized up"
}

# the partitions' input pins that end a hold check (their clock pins and the pins that case analysis holds end none,
# and an exception that names them is refused)
proc grt_timed_partition_inputs {} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rpe_partition" *] -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {![regexp {/(clk|tck)$} [get_full_name $pin]] && $slack ne "" && $slack ne "INF" && $slack < 1e6} {
      lappend pins $pin
    }
  }
  return $pins
}

# Hold on the shift and capture constraints, for the paths that only the tester's clocking times. In top-route-10's
# first run this repair (then grt.tcl's, ::grt_hold_by_mode) put 106.2 ps HB4xp67 cells on the channel inputs
# ch0_, ch3_ and ch7_req_ready, whose hold those modes time as the function does while their 10 ns period leaves
# setup no say, and the function's setup into the partitions then read -101.8 ps. The paths that every mode times
# alike at 1 GHz, from the channel, job and bus inputs, to the outputs and into the partitions, are kept out of it
# by hold exceptions that are taken off after it, so that their hold stays with the function's repair, which sees
# their setup. The function's hold exceptions that these modes do not have are taken off first: OpenSTA keeps an
# SDC's exceptions when another is read over it, and clocks created again keep theirs.
proc grt_test_mode_hold {block} {
  set sdc_dir [file dirname $::env(SDC_FILE)]
  foreach mode {shift capture} {
    unset_path_exceptions -hold -from [get_ports {rst_n hresetn}]
    unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks hclk]
    unset_path_exceptions -hold -from [get_clocks hclk] -to [get_clocks clk]
    read_sdc [file join $sdc_dir $mode.sdc]
    set_propagated_clock [all_clocks]
    set functional [get_ports -filter "direction == input" {ch* job_* hsel haddr* htrans* hwrite hsize* hwdata* hready}]
    set partition_inputs [grt_timed_partition_inputs]
    set_false_path -hold -from $functional
    set_false_path -hold -to [all_outputs]
    set_false_path -hold -to $partition_inputs
    puts "hold repair on the $mode mode's constraints"
    report_worst_slack -min
    repair_timing -hold -hold_margin $::grt_hold_margin -max_buffer_percent 1
    unset_path_exceptions -hold -from $functional
    unset_path_exceptions -hold -to [all_outputs]
    unset_path_exceptions -hold -to $partition_inputs
  }
  # the function's constraints again, read over the test modes', for the repairs and reports that follow
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# with scan_en held at 0 as every 1 GHz mode holds it, so that the SE pins' hold, which their setup budget keeps
# from repair, does not stop it; the hold that the larger tck drivers take from their sinks is repaired again
proc grt_level_repair {block} {
  set_case_analysis 0 [get_ports scan_en]
  for {set round 0} {$round < 3} {incr round} {
    grt_tck_slew $block 320
  }
  repair_timing -hold -hold_margin $::grt_hold_margin -max_buffer_percent $::grt_hold_buffer_percent
  grt_test_mode_hold $block
  set_case_analysis 0 [get_ports scan_en]
  grt_cross_tap_hold $block $::grt_cross_tap_hold_margin
  unset_case_analysis [get_ports scan_en]
}

# The incremental route after the repairs ended with congestion (GRT-0116) in top-route-9 and in top-route-10's
# first run, on the tree with and without the trunk's hub and with and without this file's own repair, where the
# first route had cleared its overflow in 15 of its 30 rounds; here it is left to detailed routing, whose
# violations the route stage reports.
set ::grt_allow_congestion 1
