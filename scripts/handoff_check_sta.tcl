set views $::env(HANDOFF)
set level $::env(LEVEL)
set mode $::env(HANDOFF_MODE)
set result [open $::env(HANDOFF_RESULT) w]

proc need {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing view $path"
  }
  return $path
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# kit libraries of each corner, the fakeram macros' one view in both, and the partition's view at the top; the
# SEQ libraries come from handoff_check.sh's copies without the condition on the ICG's GCLK arcs, because OpenSTA
# passes no clock edge through an ICG whose SE is held at 1, which would leave the gated registers untimed in shift
set platform $::env(FLOW_HOME)/platforms/asap7
define_corners slow fast
foreach corner {slow fast} {
  set tag [dict get {slow SS fast FF} $corner]
  foreach vt $::env(FLOW_VT) {
    set libs [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*]]
    foreach lib [lsearch -all -inline -not $libs *_250407.lib*] {
      if {[string match *_SEQ_* [file tail $lib]]} {
        set lib [need $::env(HANDOFF_LIBERTY)/[file tail [string map {.gz ""} $lib]]]
      }
      read_liberty -corner $corner $lib
    }
  }
  foreach macro {fakeram7_128x64 fakeram7_64x256} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  if {$level eq "sayama_rpe"} {
    read_liberty -corner $corner [need $views/rpe_partition/rpe_partition_$corner.lib]
  }
}

read_verilog [need $views/$level/$level.v]
link_design $level
set leaves 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    error "[get_full_name $inst] ([get_property $inst ref_name]) has no Liberty cell"
  }
  incr leaves
}
if {$level eq "sayama_rpe" && [llength [get_cells -quiet -filter "ref_name == rpe_partition" *]] != 8} {
  error "the top netlist does not hold eight rpe_partition instances"
}
puts $result "leaf_instances\t$leaves"

foreach corner {slow fast} {
  read_spef -corner $corner [need $views/$level/$level.spef]
}

# every driver with a load must be annotated
report_parasitic_annotation -report_unannotated > $::env(HANDOFF_WORK)/annotation.txt
set stream [open $::env(HANDOFF_WORK)/annotation.txt]
set report [split [read $stream] \n]
close $stream
set counted {}
set bare {}
set section ""
foreach line $report {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set counted $section $count
  } elseif {[regexp {^ +(\S+)$} $line -> name] && $section ne ""} {
    if {$section eq "partially unannotated"} {
      lappend bare $name
      continue
    }
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } elseif {[get_pins -quiet $name] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
      error "annotation report names $name, which is neither a pin nor a port"
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend bare $name
    }
  } elseif {[string trim $line] ne ""} {
    error "unparsed line in the annotation report: $line"
  }
}
foreach kind {unannotated {partially unannotated}} {
  if {![dict exists $counted $kind]} {
    error "the annotation report has no count of $kind drivers"
  }
}
if {[llength $bare]} {
  error "[llength $bare] drivers with loads lack parasitics, [lindex $bare 0] first"
}
puts $result "unannotated_drivers\t[dict get $counted unannotated]"

read_sdc [need $views/$level/sdc/$mode.sdc]
if {[llength [all_clocks]] == 0} {
  error "$mode.sdc defines no clock"
}
puts $result "clocks\t[lsort [lmap clock [all_clocks] {get_name $clock}]]"

check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $::env(HANDOFF_WORK)/check_setup.txt
set unconstrained 0
set stream [open $::env(HANDOFF_WORK)/check_setup.txt]
while {[gets $stream line] >= 0} {
  regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> unconstrained
}
close $stream
puts $result "endpoints\t[sta::endpoint_count]"
puts $result "unconstrained\t$unconstrained"

# setup at the slow corner and hold at the fast one, over all paths and over those from and to the ports
proc worst {side scene args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 {*}$args] {
    if {$worst eq "" || [$end slack] < $worst} {
      set worst [$end slack]
    }
  }
  return [expr {$worst eq "" ? "none" : [ps $worst]}]
}

set inputs [lsearch -all -inline -not [lmap port [all_inputs] {get_name $port}] *clk]
set data_inputs [get_ports [lsearch -all -inline -not $inputs tck]]
foreach {check side scene} {setup max slow hold min fast} {
  puts $result "${check}_wns_ps\t[worst $side $scene]"
  puts $result "${check}_from_inputs_ps\t[worst $side $scene -from $data_inputs]"
  puts $result "${check}_to_outputs_ps\t[worst $side $scene -to [all_outputs]]"
}
report_checks -path_delay max -scenes slow -format full_clock -digits 1 > $::env(HANDOFF_WORK)/setup.txt
report_checks -path_delay min -scenes fast -format full_clock -digits 1 > $::env(HANDOFF_WORK)/hold.txt
close $result
puts "HANDOFF READBACK $level $mode timed"
