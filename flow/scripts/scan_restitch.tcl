# chains in the order the placement stage stitched them, restitched once the tree is built so that neighbours in a
# chain share a leaf buffer, and only the hops between leaf groups see the tree's skew; at the top each run of
# one clock root between lockup latches keeps its flops, grouped by leaf net in the order the groups appear

set chain_file $::env(STAGE_DIR)/scan_chains.txt
if {![file isfile $chain_file]} {
  error "no chain order in $chain_file"
}

proc scan_output {inst} {
  set pin [expr {[string match DLLx* [[$inst getMaster] getName]] ? "Q" : "QN"}]
  return [[$inst findITerm $pin] getNet]
}

proc find_instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "chain element $name is not in the database"
  }
  return $inst
}

# chains as lists of runs, each run a list of units (a synchronizer's two stages stay one unit) and its lockup
set chains {}
set input [open $chain_file]
while {[gets $input line] >= 0} {
  # names keep their escapes, so the line is split by regexp rather than read as a list
  if {![regexp {^(\S+) (\S+) (\S+)} $line -> index kind name]} {
    error "unreadable chain line: $line"
  }
  if {$kind eq "partition"} {
    continue
  }
  if {![dict exists $chains $index]} {
    dict set chains $index [list [list {} ""]]
  }
  set runs [dict get $chains $index]
  set run [lindex $runs end]
  if {$kind eq "lockup"} {
    lset run 1 $name
    lset runs end $run
    lappend runs [list {} ""]
  } else {
    set units [lindex $run 0]
    set inst [find_instance $block $name]
    set last [lindex $units end]
    if {[llength $last] == 1 && [regexp {\.meta_q\$} [[lindex $last 0] getName]]} {
      lset units end [list [lindex $last 0] $inst]
    } else {
      lappend units [list $inst]
    }
    lset run 0 $units
    lset runs end $run
  }
  dict set chains $index $runs
}
close $input

set moved 0
set hops_before 0
set hops_after 0

# where every chain is one run of one clock, as in the partition, the chains are cut afresh from all flops in
# leaf groups, the groups in rows from south to north and each row run east and west in turn, so that a chain
# leaves a leaf only where it has taken all of it; each chain keeps its scan_in net and end lockup
set single 1
set total 0
dict for {index runs} $chains {
  set filled [lmap run $runs {expr {[llength [lindex $run 0]] > 0}}]
  if {[tcl::mathop::+ {*}$filled] != 1} {
    set single 0
  }
}
if {$single} {
  set leaf_units {}
  set leaf_x {}
  set leaf_y {}
  set sources {}
  set lockup_names {}
  dict for {index runs} $chains {
    lassign [lindex $runs 0] units lockup_name
    dict set sources $index [[[lindex [lindex $units 0] 0] findITerm SI] getNet]
    dict set lockup_names $index $lockup_name
    set previous_leaf ""
    foreach unit $units {
      set leaf [[[[lindex $unit 0] findITerm CLK] getNet] getName]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr hops_before
      }
      set previous_leaf $leaf
      lassign [[lindex $unit 0] getLocation] x y
      dict lappend leaf_units $leaf $unit
      dict lappend leaf_x $leaf $x
      dict lappend leaf_y $leaf $y
      incr total [llength $unit]
    }
  }
  set centroids {}
  dict for {leaf xs} $leaf_x {
    set ys [dict get $leaf_y $leaf]
    lappend centroids [list $leaf [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set per_row [expr {max(1, int(ceil(sqrt([llength $centroids]))))}]
  set by_y [lsort -real -index 2 $centroids]
  set leaf_order {}
  for {set row 0} {$row * $per_row < [llength $by_y]} {incr row} {
    set members [lrange $by_y [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
    set members [lsort -real -index 1 {*}[expr {$row % 2 ? "-decreasing" : ""}] $members]
    lappend leaf_order {*}[lmap member $members {lindex $member 0}]
  }
  set chain_count [dict size $chains]
  set target [expr {double($total) / $chain_count}]
  set index 0
  set taken 0
  set new_chains {}
  set current {}
  foreach leaf $leaf_order {
    foreach unit [dict get $leaf_units $leaf] {
      lappend current $unit
      incr taken [llength $unit]
      if {$taken >= round($target * ($index + 1)) && $index < $chain_count - 1} {
        dict set new_chains $index [list [list $current [dict get $lockup_names $index] [dict get $sources $index]]]
        set current {}
        incr index
      }
    }
  }
  dict set new_chains $index [list [list $current [dict get $lockup_names $index] [dict get $sources $index]]]
  set chains $new_chains
}

dict for {index runs} $chains {
  foreach run $runs {
    lassign $run units lockup_name source
    if {![llength $units]} {
      continue
    }

    # leaf groups in order of first appearance
    set groups {}
    set previous_leaf ""
    foreach unit $units {
      set leaf [[[lindex $unit 0] findITerm CLK] getNet]
      if {!$single && $previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr hops_before
      }
      set previous_leaf $leaf
      dict lappend groups [$leaf getName] $unit
    }
    set ordered {}
    foreach group [dict values $groups] {
      lappend ordered {*}$group
    }
    incr hops_after [expr {[dict size $groups] - 1}]

    # SI of each unit from the unit before it, the first from what fed the run before
    if {$source eq ""} {
      set source [[[lindex [lindex $units 0] 0] findITerm SI] getNet]
    }
    foreach unit $ordered {
      set si [[lindex $unit 0] findITerm SI]
      if {[$si getNet] ne $source} {
        $si disconnect
        $si connect $source
        incr moved
      }
      set source [scan_output [lindex $unit end]]
    }

    # the run's lockup latch follows its new last flop
    if {$lockup_name ne ""} {
      set lockup [find_instance $block $lockup_name]
      set last [lindex [lindex $ordered end] end]
      [$lockup findITerm D] disconnect
      [$lockup findITerm D] connect $source
      [$lockup findITerm CLK] disconnect
      [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
      $lockup setLocation {*}[$last getLocation]
    }
  }
}

# buffers that fed only an SI pin before the restitch drive nothing now
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || ![regexp {^BUF|^HB} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
      continue
    }
    if {[llength [$output getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
}
set lengths {}
dict for {index runs} $chains {
  set length 0
  foreach run $runs {
    foreach unit [lindex $run 0] {
      incr length [llength $unit]
    }
  }
  lappend lengths $length
}
puts "scan restitch: chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $moved SI pins moved, leaf changes along the chains $hops_before before and $hops_after after, $removed dead buffers removed"
