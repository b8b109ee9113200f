# chains by placement: SDFH flops cut into equal bands from south to north, each band run east along its
# upper half and back west along its lower half, so that both ends of every chain come back to the scan pins

set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set chain_count [expr {$::env(LEVEL) eq "rpe_partition" ? 16 : 8}]

# clock root of a pin: the port behind its net, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      error "clock of [[$iterm getInst] getName] passes [$inst getName], which has no clock input"
    }
    set net [$input getNet]
  }
  error "no clock port drives [[$iterm getInst] getName]"
}

# output net of a chain element, made if the flop's output is unused
proc element_output {block inst} {
  set pin [expr {[[$inst getMaster] getName] eq [$::lockup_master getName] ? "Q" : "QN"}]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

# a net that a stitch left without loads goes, with the tie or buffer that then drives nothing, so that none
# is left behind on a name that the netlist would write as a second driver of a scan port; a flop's own
# output net stays
proc remove_dead_net {block net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
      return
    }
    lappend drivers $inst
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {[driving $inst]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && ![$other isSpecial]} {
        lappend inputs $other
      }
    }
    odb::dbInst_destroy $inst
    foreach other $inputs {
      remove_dead_net $block $other
    }
  }
}

proc driving {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# lockup latch beside a flop, open while that flop's clock is low
proc add_lockup {block flop name} {
  set latch [odb::dbInst_create $block $::lockup_master $name]
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm D] connect [element_output $block $flop]
  set location [$flop getLocation]
  $latch setLocation [lindex $location 0] [lindex $location 1]
  $latch setPlacementStatus PLACED
  return $latch
}

# flops on tck stay off the chains, because tck is held still through scan to keep the TAP's state; they
# become plain flops again
set unscanned 0
foreach inst [$block getInsts] {
  if {![regexp {^SDFHx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive tag]} {
    continue
  }
  if {[clock_root [$inst findITerm CLK]] ne "tck"} {
    continue
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx${drive}_ASAP7_75t_$tag] $name]
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  if {$output ne "NULL"} {
    [$flop findITerm QN] connect $output
  }
  $flop setLocation {*}$location
  $flop setPlacementStatus PLACED
  incr unscanned
}
puts "scan stitch: $unscanned flops on tck left off the chains"

# scan elements, with each synchronizer's first stage bound to its second so that it drives nothing else
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}
set units {}
set paired {}
dict for {name inst} $flops {
  if {![regexp {^(.*)\.meta_q\$} $name -> prefix]} {
    continue
  }
  set second ""
  dict for {other other_inst} $flops {
    if {[regexp "^[string map {. \\. \[ \\\[ \] \\\] \\ \\\\} $prefix]\\.(sync_q|q)\\$" $other]} {
      set second $other_inst
    }
  }
  if {$second eq ""} {
    error "synchronizer stage $name has no second stage"
  }
  lappend units [list $inst $second]
  lappend paired $name [$second getName]
}
dict for {name inst} $flops {
  if {$name ni $paired} {
    lappend units [list $inst]
  }
}

# unit records: x, y, clock, members
set records {}
foreach unit $units {
  set first [lindex $unit 0]
  lassign [$first getLocation] x y
  lappend records [list $x $y [clock_root [$first findITerm CLK]] $unit]
}
set element_count [dict size $flops]
set target [expr {double($element_count) / $chain_count}]

# bands from south to north of equal element count
set bands {}
set band {}
set filled 0
foreach record [lsort -integer -index 1 $records] {
  lappend band $record
  incr filled [llength [lindex $record 3]]
  if {$filled >= round($target * ([llength $bands] + 1)) && [llength $bands] < $chain_count - 1} {
    lappend bands $band
    set band {}
  }
}
lappend bands $band

# order inside a band: east along the upper half, west along the lower half, the band's main clock first
set chains {}
foreach band $bands {
  set by_y [lsort -integer -index 1 $band]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -integer -decreasing -index 0 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 0 [lrange $by_y $half end]]
  set ordered [concat $upper $lower]
  set clocks {}
  foreach record $ordered {
    dict incr clocks [lindex $record 2] [llength [lindex $record 3]]
  }
  set clock_order [lmap pair [lsort -integer -decreasing -index 1 [lmap {clock count} $clocks {list $clock $count}]] {lindex $pair 0}]
  set chain {}
  foreach clock $clock_order {
    foreach record $ordered {
      if {[lindex $record 2] eq $clock} {
        lappend chain {*}[lindex $record 3]
      }
    }
  }
  lappend chains $chain
}

# partitions in the order of the top's scan channels
set partitions {}
set partition_order {}
if {$::env(LEVEL) eq "sayama_rpe"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rpe_partition" && [regexp {g_part\\?\[(\d)\\?\]} [$inst getName] -> part]} {
      dict set partitions $part $inst
    }
  }
  if {[dict size $partitions] != 8} {
    error "found [dict size $partitions] partitions, not 8"
  }
  set partition_order {3 2 1 0 4 5 6 7}
}

# stitching: SI from the previous element, a lockup latch at each change of clock and at the chain's end
set report [open $::env(STAGE_DIR)/scan_chains.txt w]
set lockups 0
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  set input_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$input_net eq "NULL"} {
    error "scan_in\[$index\] has no net"
  }
  set previous ""
  set source $input_net
  foreach flop $chain {
    set clock [clock_root [$flop findITerm CLK]]
    if {$previous ne "" && $clock ne [clock_root [$previous findITerm CLK]]} {
      set latch [add_lockup $block $previous "scan_lockup_${index}_[incr lockups]"]
      set source [element_output $block $latch]
      puts $report "$index lockup [$latch getName]"
    }
    set si [$flop findITerm SI]
    set old [$si getNet]
    $si disconnect
    $si connect $source
    remove_dead_net $block $old
    puts $report "$index flop [$flop getName] $clock"
    set source [element_output $block $flop]
    set previous $flop
  }
  set latch [add_lockup $block $previous "scan_lockup_${index}_end"]
  puts $report "$index lockup [$latch getName]"

  set source [odb::dbNet_create $block "scan_out_${index}_stitched"]
  [$latch findITerm Q] connect $source

  # at the top, channel t goes on through chains 2t and 2t+1 of each partition, whose inputs were tied low
  foreach part $partition_order {
    foreach part_chain [list [expr {2 * $index}] [expr {2 * $index + 1}]] {
      set part_inst [dict get $partitions $part]
      set part_input [$part_inst findITerm "scan_in\[$part_chain\]"]
      set old [$part_input getNet]
      $part_input disconnect
      $part_input connect $source
      remove_dead_net $block $old
      set source [odb::dbNet_create $block "scan_${part}_${part_chain}_stitched"]
      set part_output [$part_inst findITerm "scan_out\[$part_chain\]"]
      set old [$part_output getNet]
      $part_output disconnect
      $part_output connect $source
      remove_dead_net $block $old
      puts $report "$index partition [$part_inst getName] $part_chain"
    }
  }

  # the scan output was tied low until now
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $source
  remove_dead_net $block $old
  lappend lengths [llength $chain]
}
close $report

# repair must neither resize nor remove a lockup latch, and a held cell is left out of later global connections
global_connect
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $lockup_master} {
    $inst setDoNotTouch 1
  }
}

# flops whose SI still loops to their own output were left out
foreach inst [dict values $flops] {
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    error "flop [$inst getName] is on no chain"
  }
}
puts "scan stitch: [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, [expr {$lockups + $chain_count}] lockup latches"
