set views $::env(HANDOFF)
set level $::env(LEVEL)
set netlist $::env(HANDOFF_NETLIST)
set result [open $::env(HANDOFF_RESULT) w]

proc need {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing view $path"
  }
  return $path
}

# a session of LEF and netlist alone, so no master has its Liberty
suppress_message ORD 2011

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VT) {
  set tag [string map {VT ""} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "sayama_rpe"} {
  read_lef [need $views/rpe_partition/rpe_partition.lef]
}

read_verilog [need $views/$level/$netlist]
link_design $level
set block [ord::get_db_block]
set insts [$block getInsts]
set physical 0
set open_supplies 0
foreach inst $insts {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    incr physical
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
puts $result "instances\t[llength $insts]"
puts $result "physical_instances\t$physical"
puts $result "open_supply_pins\t$open_supplies"
if {$level eq "sayama_rpe"} {
  set partitions 0
  foreach inst $insts {
    incr partitions [expr {[[$inst getMaster] getName] eq "rpe_partition"}]
  }
  puts $result "partition_instances\t$partitions"
}

# the level's own abstract, read after the link so that its macro does not stand in for the netlist's module
read_lef [need $views/$level/$level.lef]
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "$level.lef has no macro $level"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts $result "size_um\t[expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]"
puts $result "class\t[$master getType]"
puts $result "obstructions\t[llength [$master getObstructions]]"

set supplies {}
set pins {}
set shapeless {}
foreach mterm [$master getMTerms] {
  set boxes 0
  foreach mpin [$mterm getMPins] {
    incr boxes [llength [$mpin getGeometry]]
  }
  if {!$boxes} {
    lappend shapeless [$mterm getName]
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies "[$mterm getName]:[$mterm getSigType]"
  } else {
    dict set pins [$mterm getName] [$mterm getIoType]
  }
}
puts $result "supply_pins\t[lsort $supplies]"
puts $result "shapeless_pins\t[llength $shapeless] [lrange $shapeless 0 4]"

# the abstract's signal pins against the netlist's ports, name and direction
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni {VDD VSS}} {
    dict set ports [$bterm getName] [$bterm getIoType]
  }
}
set missing {}
set extra {}
set turned {}
dict for {name direction} $ports {
  if {![dict exists $pins $name]} {
    lappend missing $name
  } elseif {[dict get $pins $name] ne $direction} {
    lappend turned $name
  }
}
dict for {name direction} $pins {
  if {![dict exists $ports $name]} {
    lappend extra $name
  }
}
puts $result "ports\t[dict size $ports]"
puts $result "lef_signal_pins\t[dict size $pins]"
puts $result "ports_without_pin\t[llength $missing] [lrange $missing 0 4]"
puts $result "pins_without_port\t[llength $extra] [lrange $extra 0 4]"
puts $result "direction_mismatches\t[llength $turned] [lrange $turned 0 4]"
close $result
puts "HANDOFF READBACK $level $netlist read with the LEF"
