set inputs $::env(FLAT_INPUTS)
set out $::env(FLAT_OUT)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tag [dict get {slow SS fast FF} $corner]
file mkdir $out

proc need {path} {
  if {![file isfile $path]} {
    error "missing input $path"
  }
  return $path
}

proc step {text} {
  puts "[clock format [clock seconds] -format %T] $text"
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# libraries of the corner; the SEQ files come from the copies that flat_timing.sh writes, whose ICG arcs
# have no when condition, because OpenSTA passes no rising edge through an ICG with ENA or SE held at 1
# by case analysis and would leave every gated register untimed in shift mode
suppress_msg 1212
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt $::env(FLAT_VT) {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*]] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set lib [need $::env(FLAT_LIBERTY)/[file tail [string map {.gz ""} $lib]]]
    }
    read_liberty $lib
  }
}
foreach macro {fakeram7_128x64 fakeram7_64x256} {
  read_liberty [need $platform/lib/NLDM/$macro.lib]
}

# both levels' netlists, with the partitions linked as modules
read_verilog [need $inputs/rpe_partition/netlist.v]
read_verilog [need $inputs/sayama_rpe/netlist.v]
link_design sayama_rpe

set partitions [get_cells -quiet {g_part[*].u_part}]
if {[llength $partitions] != 8} {
  error "found [llength $partitions] partition instances, not 8"
}
foreach partition $partitions {
  if {![get_property $partition is_hierarchical]} {
    error "[get_full_name $partition] is a leaf cell, not the partition's netlist"
  }
}
set leaves 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    error "[get_full_name $inst] ([get_property $inst ref_name]) has no Liberty cell"
  }
  incr leaves
}
puts "linked $leaves leaf instances"

step "parasitics"
proc read_parasitics {path args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
  if {$divider ne "/"} {
    error "$path uses the divider '$divider', not /"
  }
  read_spef {*}$args $path
}
read_parasitics [need $inputs/sayama_rpe/$tag.spef]
foreach partition $partitions {
  read_parasitics [need $inputs/rpe_partition/$tag.spef] -path [get_full_name $partition]
}

# a driver without parasitics is allowed only where its net has no load
report_parasitic_annotation -report_unannotated > $out/annotation.txt
set report [split [read [set stream [open $out/annotation.txt]]] \n]
close $stream
set counted {}
set bare {}
set section ""
foreach line $report {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set counted $section $count
  } elseif {[regexp {^  (\S+)$} $line] && $section eq "partially unannotated"} {
    continue
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    if {$section ne "unannotated" || [llength $bare] >= 10} {
      continue
    }
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } elseif {[get_pins -quiet $name] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
      error "annotation report names $name, which is neither a pin nor a port"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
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
  error "drivers with loads have no parasitics: $bare"
}
if {[dict get $counted {partially unannotated}] > 0} {
  error "[dict get $counted {partially unannotated}] drivers are partially annotated"
}

# the mode's constraints with the variables that sign-off gives them
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $tag
set ::env(SIGNOFF_ROLE) $corner
set SIGNOFF_MODE $mode
set SIGNOFF_CORNER $tag
set SIGNOFF_ROLE $corner
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
if {$propagated} {
  set ::clock_tree_built 1
}
step "constraints of $mode"
set sdc_log $out/constraints.log
sta::redirect_file_begin $sdc_log
set failed [catch {read_sdc [need $::env(FLAT_CONSTRAINTS)/$mode.sdc]} message]
sta::redirect_file_end
if {$failed} {
  error $message
}

# OpenSTA drops an exception on a pin that is no start or end point of the flat netlist, such as a partition's
# pin in -from or -to, and only warns, so every warning fails the session
set stream [open $sdc_log]
set warnings [lsearch -all -inline [split [read $stream] \n] Warning*]
close $stream
if {[llength $warnings]} {
  error "warnings while reading the constraints of $mode ([llength $warnings], see $sdc_log), first: [lindex $warnings 0]"
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# the partition's own constraints give the fakeram macros twice the derate, for their one typical view,
# and the top's constraints do not see the macros
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]

check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $out/check_setup.txt
set unconstrained 0
set stream [open $out/check_setup.txt]
while {[gets $stream line] >= 0} {
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> count]} {
    set unconstrained $count
  }
}
close $stream

set result [open $out/result.tsv w]
puts $result "mode\t$mode"
puts $result "corner\t$corner"
puts $result "source\t$::env(FLAT_SOURCE)"
puts $result "clocks\t$::env(FLAT_CLOCKS)"
puts $result "leaf_instances\t$leaves"
puts $result "endpoints\t[sta::endpoint_count]"
puts $result "unconstrained\t$unconstrained"

step "totals"
foreach {check side} {setup max hold min} {
  puts $result "${check}_wns_ps\t[ps [sta::worst_slack_cmd $side]]"
  puts $result "${check}_tns_ps\t[ps [sta::total_negative_slack_cmd $side]]"
  set failing {}
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 10000000 -endpoint_path_count 1] {
    if {[$end slack] < 0} {
      dict set failing [get_full_name [$end pin]] 1
    }
  }
  puts $result "${check}_failing\t[dict size $failing]"
}

# worst path of each path group
proc group_of {end} {
  if {[$end is_path_delay]} {
    return "path delay"
  }
  if {[$end is_gated_clock]} {
    return "gated clock"
  }
  if {[$end check_role] in {recovery removal}} {
    return asynchronous
  }
  return [get_name [$end target_clk]]
}

proc place_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^g_part\[(\d)\]\.u_part/} $name -> index]} {
    return partition$index
  }
  if {[get_ports -quiet $name] ne ""} {
    return port
  }
  return top
}

step "path groups"
foreach {check side} {setup max hold min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set start [get_property $end startpoint]
    puts $result [join [list group $check [group_of $end] [ps [$end slack]] [get_full_name $start] [get_full_name [$end pin]]] \t]
  }
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew} \
    -digits 1 > $out/${check}_paths.txt
}

# paths across the partition boundary, by where they start and end
step "boundary"
set boundary [get_pins -of_objects $partitions]
foreach {check side} {setup max hold min} {
  step "boundary $check"
  set worst {}
  foreach end [find_timing_paths -through $boundary -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                 -sort_by_slack] {
    set start [get_property $end startpoint]
    set from [place_of $start]
    set to [place_of [$end pin]]
    if {[string match partition* $from] && [string match partition* $to]} {
      set kind [expr {$from eq $to ? "partition to itself" : "partition to partition"}]
    } else {
      set kind [regsub -all {partition\d} "$from to $to" partition]
    }
    set key [list [group_of $end] $kind]
    if {![dict exists $worst $key] || [$end slack] < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list [$end slack] $start [$end pin] $end]
    }
  }
  set boundary_wns ""
  set paths $out/boundary_${check}_paths.txt
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_fields 0 0 0 1 1 1 0 0
  sta::set_report_path_digits 1
  sta::redirect_file_begin $paths
  dict for {key entry} $worst {
    lassign $entry slack start pin end
    lassign $key group kind
    puts $result [join [list boundary $check $group $kind [ps $slack] [get_full_name $start] [get_full_name $pin]] \t]
    if {$boundary_wns eq "" || $slack < $boundary_wns} {
      set boundary_wns $slack
    }
    puts "# worst $check path of $group, $kind"
    sta::report_path_end $end
    puts ""
  }
  sta::redirect_file_end
  puts $result "boundary_${check}_wns_ps\t[expr {$boundary_wns eq "" ? "none" : [ps $boundary_wns]}]"
}

puts $result "complete\t1"
close $result
puts "flat timing $mode $corner written to $out"
