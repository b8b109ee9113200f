set level $::env(LEVEL)
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/$level/6_final.odb"}]
set out_file [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks/clocks_$level.txt"}]
set sdc_file constraints/$level/func.sdc
set figures [list level $level odb $odb_file sdc $sdc_file corner slow]

# one line for each figure, its key path joined by | before its value
proc finish {figures out_file {code 0}} {
  set channel [open $out_file w]
  foreach {key value} $figures {
    puts $channel "$key\t$value"
  }
  close $channel
  exit $code
}

proc give_up {figures out_file message} {
  puts "FAIL input $message"
  lappend figures error $message
  finish $figures $out_file 1
}

# inputs
foreach {what file} [list database $odb_file constraints $sdc_file] {
  if {![file isfile $file]} {
    give_up $figures $out_file "missing $what $file"
  }
}
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
if {![info exists ::env(FLOW_VT)]} {
  set ::env(FLOW_VT) "LVT RVT SLVT"
}
set ::env(FLOW_CORNER) slow
if {$level eq "sayama_rpe"} {
  set view $::env(PARTITION_VIEWS)/rpe_partition_slow.lib
  if {![file isfile $view]} {
    give_up $figures $out_file "missing partition view $view"
  }
  lappend figures partition_view $view
}
if {[catch {source flow/scripts/libraries.tcl} message]} {
  give_up $figures $out_file "Liberty not read: $message"
}
read_db $odb_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# parasitics from sign-off's extraction, else from a fresh global route
set spef ""
if {[info exists ::env(CHECK_SPEF)]} {
  set spef $::env(CHECK_SPEF)
} else {
  # sign-off names its slow-corner extraction after the corner's short name (SS.spef)
  set found [lsort -unique [glob -nocomplain build/signoff/$level/parasitics/SS.spef build/signoff/$level/parasitics/*slow*.spef]]
  if {[llength $found] == 1} {
    set spef [lindex $found 0]
  }
}
if {$spef ne ""} {
  if {![file isfile $spef]} {
    give_up $figures $out_file "missing parasitics $spef"
  }
  read_spef $spef
  set parasitics "extracted, $spef"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set layers [expr {$level eq "sayama_rpe" ? "M2-M7" : "M2-M6"}]
  set_routing_layers -signal $layers -clock M4-[lindex [split $layers -] 1]
  set_global_routing_layer_adjustment $layers 0.25
  if {[catch {global_route} message]} {
    give_up $figures $out_file "global route for the parasitic estimate failed: $message"
  }
  estimate_parasitics -global_routing
  set parasitics "estimated from global routing, no sign-off SPEF under build/signoff/$level/parasitics"
}
lappend figures parasitics $parasitics
puts "parasitics: $parasitics"
sta::worst_slack_cmd max

# latency of the rising edge at a clock pin, from the clock's source edge, in ps
proc latency {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL"} {
    return ""
  }
  if {![regexp {(\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
    return ""
  }
  set edge [expr {$mark eq "^" ? "rise" : "fall"}]
  return [list $clock [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]]
}

proc spread {key values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list $key|min [format %.1f [tcl::mathfunc::min {*}$values]] $key|max [format %.1f [tcl::mathfunc::max {*}$values]] \
    $key|mean [format %.1f [expr {$total / [llength $values]}]]]
}

# registers, then macros and hardened partitions by their clock pins
set block [ord::get_db_block]
set macro_pins {}
set macro_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_cells [[$inst getMaster] getName]
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
        lappend macro_pins $pin
      }
    }
  }
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set late {}
  set early {}
  set foreign 0
  foreach pin [all_registers -clock $name -clock_pins] {
    if {[[[$pin instance] cell] name] in $macro_cells} {
      continue
    }
    set max [latency $pin max]
    set min [latency $pin min]
    if {$max eq "" || $min eq "" || [lindex $max 0] ne $name} {
      incr foreign
      continue
    }
    lappend late [lindex $max 1]
    lappend early [lindex $min 1]
  }
  lappend figures clock|$name|registers [llength $late] clock|$name|unmeasured $foreign
  if {[llength $late]} {
    lappend figures {*}[spread clock|$name|late $late] {*}[spread clock|$name|early $early]
  }

  set late {}
  foreach pin $macro_pins {
    set max [latency $pin max]
    if {$max ne "" && [lindex $max 0] eq $name} {
      lappend late [lindex $max 1]
      lappend figures clock|$name|pin|[get_full_name $pin] [format %.1f [lindex $max 1]]
    }
  }
  lappend figures clock|$name|macro_pins [llength $late]
  if {[llength $late]} {
    lappend figures {*}[spread clock|$name|macro_late $late]
  }
  puts "$name: [llength $early] registers, $foreign unmeasured, [llength $late] macro clock pins"
}

# at the top, the top registers that each partition's inputs come from
if {$level eq "sayama_rpe"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rpe_partition"} {
      continue
    }
    set cell [get_cells [$inst getName]]
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![sta::is_clock $pin]} {
        lappend inputs $pin
      }
    }
    set late {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      if {[sta::is_clock $start]} {
        set max [latency $start max]
        if {$max ne "" && [lindex $max 0] eq "clk"} {
          lappend late [lindex $max 1]
        }
      }
    }
    lappend figures launch|[get_full_name $cell]|registers [llength $late]
    if {[llength $late]} {
      lappend figures {*}[spread launch|[get_full_name $cell]|late $late]
    }
  }
}
finish $figures $out_file
