set root [file dirname [file dirname [file normalize [info script]]]]
set out $::env(EARLY_IR_OUT)
set step $::env(EARLY_IR_STEP)
set activity $::env(EARLY_IR_ACTIVITY)
set supply_volts 0.7
file mkdir $out

proc need {path} {
  if {![file isfile $path]} {
    error "missing input $path"
  }
  return $path
}

proc dated {path} {
  return "[file tail $path] ([clock format [file mtime $path] -format %Y-%m-%dT%H:%M])"
}

proc newest_database {level} {
  foreach stage {6_final 5_route 4_cts 3_place} {
    set path $::root/build/flow/$level/$stage.odb
    if {[file isfile $path]} {
      return $path
    }
  }
  error "missing database of $level (build/flow/$level/3_place.odb or later)"
}

# power by group from the timer, in mW: total, sequential, combinational, clock, macro and pad
proc power_groups {} {
  set values [sta::design_power [sta::cmd_scene]]
  if {[llength $values] != 24} {
    error "design_power gave [llength $values] values, not six groups of four"
  }
  set groups {}
  foreach name {total sequential combinational clock macro pad} {
    dict set groups $name [expr {[lindex $values 3] * 1e3}]
    set values [lrange $values 4 end]
  }
  return $groups
}

# typical corner, where sign-off takes power by default
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
foreach vt $::env(FLOW_VT) {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*]] {
    read_liberty $lib
  }
}
foreach macro {fakeram7_128x64 fakeram7_64x256} {
  read_liberty [need $platform/lib/NLDM/$macro.lib]
}

if {$step eq "partition"} {
  # the partition's logic at the stated activity; the macros count as the specification's figures
  if {[info exists ::env(EARLY_IR_PARTITION_ODB)] && $::env(EARLY_IR_PARTITION_ODB) ne ""} {
    set database [need $::env(EARLY_IR_PARTITION_ODB)]
  } else {
    set database [newest_database rpe_partition]
  }
  read_db $database
  read_sdc [need $root/constraints/rpe_partition/func.sdc]
  source $platform/setRC.tcl
  estimate_parasitics -placement
  if {[string is double -strict $activity]} {
    set_power_activity -global -activity $activity
  } else {
    # activity of the workload's gate-level run that a sign-off power run records, by pin
    namespace eval ::so {}
    source [need $activity]
    set annotated 0
    set pins 0
    foreach pin [get_pins -hierarchical *] {
      if {[get_nets -quiet -of_objects $pin] eq ""} {
        continue
      }
      incr pins
      if {[lindex [get_property $pin activity] 2] eq "user"} {
        incr annotated
      }
    }
    puts "activity from $activity on $annotated of $pins connected pins"
    if {$annotated < 0.9 * $pins} {
      error "the activity file covers $annotated of $pins pins"
    }
  }
  report_power > $out/partition_power.txt
  set groups [power_groups]
  set logic [expr {[dict get $groups total] - [dict get $groups macro]}]
  set macros 0.0
  foreach inst [get_cells -hierarchical *] {
    switch [get_property $inst ref_name] {
      fakeram7_128x64 { set macros [expr {$macros + 2.0}] }
      fakeram7_64x256 { set macros [expr {$macros + 4.0}] }
    }
  }
  if {$macros != 24.0} {
    error "the partition's macros count $macros mW, not the 24 mW of eight 128x64 and two 64x256"
  }
  set stream [open $out/partition_power.tsv w]
  puts $stream "database\t[dated $database]"
  puts $stream "activity\t$activity"
  if {[info exists annotated]} {
    puts $stream "annotated_pins\t$annotated of $pins"
  }
  dict for {name value} $groups {
    puts $stream [format "liberty_%s_mw\t%.3f" $name $value]
  }
  puts $stream [format "logic_mw\t%.3f" $logic]
  puts $stream [format "macros_mw\t%.3f" $macros]
  puts $stream [format "partition_mw\t%.3f" [expr {$logic + $macros}]]
  close $stream
  puts [format "partition: logic %.2f mW, macros %.1f mW" $logic $macros]
  exit
}

# the placed top with the partition's abstract
set views [expr {[info exists ::env(EARLY_IR_PARTITION_VIEWS)] ? $::env(EARLY_IR_PARTITION_VIEWS) : "$root/build/flow/rpe_partition/abstract"}]
read_liberty [need $views/rpe_partition_typical.lib]
set database [newest_database sayama_rpe]
read_db $database
read_sdc [need $root/constraints/sayama_rpe/func.sdc]
set block [ord::get_db_block]

# the platform's RC leaves M8 and M9 without resistance; they get 0.401 ohm a square over their 40 nm minimum
# width, as M7, which is the figure sign-off uses for these layers
source $platform/setRC.tcl
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance [expr {0.401 / 0.040 / 1000.0}] -capacitance 0.15
}

# power of the top's own cells at the stated activity, and of each partition from its placed estimate
set_power_activity -global -activity $::env(EARLY_IR_TOP_ACTIVITY)
set partition_mw ""
set stream [open [need $out/partition_power.tsv]]
while {[gets $stream line] >= 0} {
  if {[lindex [split $line \t] 0] eq "partition_mw"} {
    set partition_mw [lindex [split $line \t] 1]
  }
}
close $stream
if {$partition_mw eq ""} {
  error "$out/partition_power.tsv has no partition_mw"
}
set top_groups [power_groups]
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rpe_partition"} {
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$partition_mw * 1e-3}]
    incr partitions
  }
}
if {$partitions != 8} {
  error "found $partitions partitions, not 8"
}
set top_mw [expr {[dict get $top_groups total] - [dict get $top_groups macro]}]
set load_mw [expr {$top_mw + 8 * $partition_mw}]
puts [format "load: top logic %.2f mW, partitions 8 x %.2f mW, total %.1f mW" $top_mw $partition_mw $load_mw]

# the bump map that sign-off gets, as source points on the M9 straps
set sources {}
set rail ""
set stream [open [need $root/signoff/sayama_rpe.bumps.toml]]
while {[gets $stream line] >= 0} {
  if {[regexp {^sources\.(\w+) = \[$} $line -> rail]} {
    continue
  }
  if {[regexp {^\s*\["(\w+)", ([\d.]+), ([\d.]+)\],} $line -> layer x y]} {
    if {$rail eq ""} {
      error "bump map: a point before any rail: $line"
    }
    dict lappend sources $rail [list $layer $x $y]
  }
}
close $stream
foreach net {VDD VSS} {
  if {![dict exists $sources $net]} {
    error "bump map has no sources for $net"
  }
}

# each net's supply pins become plain wires, and the bump points become its only pins, each a square as wide
# as the strap under it
proc feed_at_bumps {net points} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  foreach point $points {
    lassign $point layer_name x y
    set layer [$tech findLayer $layer_name]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set under ""
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [$shape getTechLayer] eq $layer && [$shape xMin] <= $x && $x <= [$shape xMax]
            && [$shape yMin] <= $y && $y <= [$shape yMax]} {
          set under $shape
        }
      }
    }
    if {$under eq ""} {
      error "bump point $point lies on no $layer_name wire of [$net getName]"
    }
    set width [expr {min([$under xMax] - [$under xMin], [$under yMax] - [$under yMin])}]
    set x1 [expr {min(max($x - $width / 2, [$under xMin]), [$under xMax] - $width)}]
    set y1 [expr {min(max($y - $width / 2, [$under yMin]), [$under yMax] - $width)}]
    odb::dbBox_create $pin $layer $x1 $y1 [expr {$x1 + $width}] [expr {$y1 + $width}]
  }
  $pin setPlacementStatus FIRM
}
foreach net {VDD VSS} {
  feed_at_bumps [$block findNet $net] [dict get $sources $net]
}
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

# worst drop at the partitions' pins and at the top's own cells, from the solver's voltage file
proc worst_drop {file net} {
  set stream [open $file]
  set header [split [gets $stream] ,]
  set name_column [lsearch $header Instance]
  set volt_column [lsearch $header Voltage]
  if {$name_column < 0 || $volt_column < 0} {
    error "$file has no Instance and Voltage columns: $header"
  }
  set worst [dict create partition 0.0 top 0.0]
  set rows 0
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set name [string map {\\ ""} [lindex $fields $name_column]]
    set volts [lindex $fields $volt_column]
    if {![string is double -strict $volts]} {
      error "$file: unparsed line $line"
    }
    set drop [expr {$net eq "VDD" ? $::supply_volts - $volts : $volts}]
    set kind [expr {[string match g_part* $name] ? "partition" : "top"}]
    if {$drop > [dict get $worst $kind]} {
      dict set worst $kind $drop
    }
    incr rows
  }
  close $stream
  if {!$rows} {
    error "$file holds no voltages"
  }
  return $worst
}

# the grid as placed, then with the M8 and M9 resistance scaled, which stands in for straps of another
# width or pitch: the mesh's resistance follows pitch over width
set results [open $out/early_ir.tsv w]
puts $results "scale\tnet\tpartition_drop_mv\tpartition_drop_pct\ttop_drop_mv\ttop_drop_pct\tdrop_at_1.25_pct"
puts $results [format "# load %.1f mW: top logic %.2f mW at activity %s, partitions 8 x %.2f mW, database %s" \
  $load_mw $top_mw $::env(EARLY_IR_TOP_ACTIVITY) $partition_mw [dated $database]]
foreach scale $::env(EARLY_IR_SCALES) {
  foreach layer {M8 M9} {
    set_layer_rc -layer $layer -resistance [expr {$scale * 0.401 / 0.040 / 1000.0}] -capacitance 0.15
  }
  foreach net {VDD VSS} {
    set file $out/${net}_scale_$scale.csv
    psm::clear_solvers
    analyze_power_grid -net $net -voltage_file $file
    set worst [worst_drop $file $net]
    set partition_drop [dict get $worst partition]
    set top_drop [dict get $worst top]
    set share [expr {100.0 * max($partition_drop, $top_drop) / $supply_volts}]
    puts $results [format "%s\t%s\t%.2f\t%.3f\t%.2f\t%.3f\t%.3f" $scale $net [expr {$partition_drop * 1e3}] \
      [expr {100.0 * $partition_drop / $supply_volts}] [expr {$top_drop * 1e3}] [expr {100.0 * $top_drop / $supply_volts}] \
      [expr {1.25 * $share}]]
    flush $results
  }
}
close $results
puts "early drop written to $out/early_ir.tsv"
