set scripts [file dirname [info script]]
set stage_dir $::env(STAGE_DIR)
source $scripts/corners.tcl
source $scripts/checks.tcl

read_db $stage_dir/4_cts.odb
source $scripts/settings.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $stage_dir/reports
file mkdir $reports

# margins in ps, the Liberty's unit; the hold buffers this stage may add are capped, because hold repair on
# global-route parasitics without a cap stopped partition-route-1's incremental route on congestion (GRT-0232)
set ::grt_setup_margin 5
set ::grt_hold_margin 10
set ::grt_hold_buffer_percent 3
set ::grt_tie_repair 0
# the electrical repairs' slew margin in percent of the limit
set ::grt_slew_margin 10
# the spacing of repeaters on an output's long wire to its port, in um; 0 leaves them out
set ::grt_port_repeat_um 0
# cells whose outputs the SDC holds, each with its value, freed for the electrical repair
set ::grt_case_free {}
# a level with a clock trunk to its partitions rebalances it after the first global route
set ::grt_trunk_rebalance 0
# a level whose incremental routes after repair may end with congestion that the first route had cleared, for
# detailed routing to resolve; 0 stops the stage there (GRT-0116)
set ::grt_allow_congestion 0
# a level whose hold repair the scan_en paths block repairs hold with scan_en held at 0, and then on the shift
# and capture modes' own constraints, where the tester clocks clk and hclk together
set ::grt_hold_by_mode 0
set level_settings [file join $scripts .. $::env(LEVEL) grt_settings.tcl]
if {[file exists $level_settings]} {
  source $level_settings
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M2 0.4

# A port that switches meets one buffer and nothing else. The ports whose net reaches logic, another load or
# a latch get a buffer of their own beside the pin; the net on the logic's side loses the port's name, so
# that the netlist keeps one driver for the port. The buffer of an output, or of an input wired to a partition,
# drives a long wire and is the larger one.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set input_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set clock_ports {clk tck hclk}
set buffered 0
set repeaters 0

# A partition output that runs far to its port gets repeaters along an L from its buffer to the port: up or
# down the channel beside the partition, then along the channel at the die's edge. In top-route-4 six scan_out
# wires ran 355 um from buffers beside partition 7 to ports at the west end of the south edge, and sign-off
# read up to 1.69 ns of slew there: the global-route stage's electrical repair had buffered two of the eight, and
# its setup repair may take a repeater out again, so these are placed here and held against removal.
proc port_repeaters {block bterm master port_net x y} {
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {$::grt_port_repeat_um * $dbu}]
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set core [$block getCoreArea]
  set py [expr {min(max($py, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set px [expr {min(max($px, [$core xMin]), [$core xMax] - [$master getWidth])}]
  # points every step along the L, the port's end left to the port itself
  set length [expr {abs($py - $y) + abs($px - $x)}]
  set count [expr {int($length / $step)}]
  if {$count == 0} {
    return 0
  }
  set points {}
  for {set k 1} {$k <= $count} {incr k} {
    set along [expr {$k * $length / ($count + 1)}]
    if {$along <= abs($py - $y)} {
      lappend points [list $x [expr {$y + ($py > $y ? $along : -$along)}]]
    } else {
      set rest [expr {$along - abs($py - $y)}]
      lappend points [list [expr {$x + ($px > $x ? $rest : -$rest)}] $py]
    }
  }
  set name [$bterm getName]
  set drive $port_net
  set k 0
  set repeaters {}
  foreach point $points {
    set repeater [odb::dbInst_create $block $master "port_repeater_[regsub -all {[\[\]]} $name _][incr k]"]
    set net [odb::dbNet_create $block "[regsub -all {[\[\]]} $name _]repeat$k"]
    # the port keeps its own net, which the last repeater drives
    foreach iterm [$drive getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $drive
    $repeater setLocation [expr {int([lindex $point 0])}] [expr {int([lindex $point 1])}]
    $repeater setPlacementStatus PLACED
    lappend repeaters $repeater
  }
  # held only once the chain is wired and on the supplies, since a held cell's pins cannot be moved and
  # global_connect skips held cells (ODB-0383: in the first run of this stage all 24 repeaters were left off
  # VDD and VSS)
  foreach repeater $repeaters {
    foreach iterm [$repeater getITerms] {
      switch [[$iterm getMTerm] getSigType] {
        POWER { $iterm connect [$block findNet VDD] }
        GROUND { $iterm connect [$block findNet VSS] }
      }
    }
    $repeater setDoNotTouch 1
  }
  return [llength $points]
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0 || [llength [$net getBTerms]] > 1} {
    continue
  }
  set first_master [[[lindex $iterms 0] getInst] getMaster]
  # An output whose lone buffer stands far from the pin gets repeaters from it: partition-route-7's scan_out[13]
  # was driven from 200 um away and read 338 ps of slew at the pin.
  if {[llength $iterms] == 1 && [regexp {^(BUF|INV)} [$first_master getName]]} {
    if {[$bterm getIoType] ne "INPUT" && $::grt_port_repeat_um > 0} {
      lassign [[lindex $iterms 0] getAvgXY] found x y
      incr repeaters [port_repeaters $block $bterm $buffer_master $net $x $y]
    }
    continue
  }
  # a constant output stays on its tie cell
  set tied 0
  foreach iterm $iterms {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {$tied} {
    continue
  }
  set output [expr {[$bterm getIoType] ne "INPUT"}]
  $net rename "[regsub -all {[\[\]]} $name _]port"
  $bterm disconnect
  set port_net [odb::dbNet_create $block $name]
  $bterm connect $port_net
  set master [expr {$output || [$first_master isBlock] ? $buffer_master : $input_master}]
  set buffer [odb::dbInst_create $block $master "port_buffer_$buffered"]
  if {$output} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  } else {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  # A partition output wired straight to a port is buffered beside the partition's pin, so that the wire across
  # the die has a cell driver that the electrical repair can buffer; driven by the partition's pin alone, the
  # scan_out ports saw 1.50 ns of slew in top-route-3.
  if {$output && [llength $iterms] == 1 && [$first_master isBlock]} {
    set partition [[lindex $iterms 0] getInst]
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set edge [$partition getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set gaps [list [expr {$x - [$edge xMin]}] [expr {[$edge xMax] - $x}] [expr {$y - [$edge yMin]}] [expr {[$edge yMax] - $y}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 { set x [expr {[$edge xMin] - 3 * $dbu}] }
      1 { set x [expr {[$edge xMax] + $dbu}] }
      2 { set y [expr {[$edge yMin] - 2 * $dbu}] }
      3 { set y [expr {[$edge yMax] + $dbu}] }
    }
  }
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffered
  if {$output && [llength $iterms] == 1 && [$first_master isBlock] && $::grt_port_repeat_um > 0} {
    incr repeaters [port_repeaters $block $bterm $buffer_master $port_net $x $y]
  }
}
puts "buffered $buffered ports, with $repeaters repeaters on the long ones"

# a level whose tie cells reach far loads gives each load a tie of its own beside it
if {$::grt_tie_repair} {
  foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
    repair_tie_fanout -separation 1 [lindex [get_lib_pins */$tie] 0]
  }
}
detailed_placement
global_connect

global_route -congestion_iterations 30 -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "before repair on global-route parasitics"
report_worst_slack -max
report_worst_slack -min
report_tns
# a level with a clock trunk to its partitions rebalances it on these parasitics (flow/scripts/clock_trunk.tcl)
if {$::grt_trunk_rebalance} {
  source $scripts/clock_trunk.tcl
  set clock_file [open $::env(PARTITION_VIEWS)/rpe_partition_slow.clock]
  lassign [gets $clock_file] clock_name port_registers insertion
  close $clock_file
  trunk_rebalance $block $insertion
  report_worst_slack -max
  report_worst_slack -min
}
set cells_before [llength [$block getInsts]]

# The electrical repair skips nets that case analysis holds, so a level's held registers (grt_case_free:
# a cell pattern and the value that the SDC sets on its outputs) are freed for it: at the top, TESTCTL's
# copies drive the partitions' test_mode pins across the die, and top-route-4 left their wires unbuffered
# (563 ps of slew at a copy's output, 1.02 ns at the loads of the buffer after it).
proc grt_electrical_repair {} {
  set held {}
  foreach {pattern value} $::grt_case_free {
    set pins [get_pins -of_objects [get_cells $pattern -filter "ref_name !~ TIE*"] -filter "direction == output"]
    unset_case_analysis $pins
    lappend held $value $pins
  }
  repair_design -slew_margin $::grt_slew_margin -cap_margin 10
  foreach {value pins} $held {
    set_case_analysis $value $pins
  }
}

# electrical repair with scan_en free, so that its SE trees count, then setup with scan_en held at 0 as every
# 1 GHz mode holds it, then hold with it free so that the shift paths into SI are repaired too
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
grt_electrical_repair
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::grt_setup_margin -max_passes 20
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
if {$::grt_hold_by_mode} {
  set_case_analysis 0 [get_ports scan_en]
}
repair_timing -hold -hold_margin $::grt_hold_margin -max_buffer_percent $::grt_hold_buffer_percent
# the hold buffers on long nets broke the slew limit at 38 pins in partition-route-5, so the electrical repair
# runs again, and hold after it; the last hold pass left HB4xp67 cells on 85 um wires in partition-route-6
# (366 ps of slew at hold4958/Y), so the electrical repair closes the stage
grt_electrical_repair
repair_timing -hold -hold_margin $::grt_hold_margin -max_buffer_percent 1
# The test modes' constraints are read over the function's, so this comes last among the repairs, for the paths
# that only shift or capture time (clk and hclk from one source). OpenSTA keeps the function's exceptions when
# another SDC is read over them, and clocks created again keep theirs, so the function's hold exceptions that
# the test modes do not have are taken off first: the reset ports' (resets.sdc), whose synchronizers the tester
# drives on their clocks in shift and capture (top-route-8's sign-off: -43.9 ps from hresetn there), and those
# between clk and hclk (crossings.sdc), so that the chain hops between the two trees are repaired here.
if {$::grt_hold_by_mode} {
  foreach mode {shift capture} {
    unset_path_exceptions -hold -from [get_ports {rst_n hresetn}]
    unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks hclk]
    unset_path_exceptions -hold -from [get_clocks hclk] -to [get_clocks clk]
    read_sdc [file join [file dirname $::env(SDC_FILE)] $mode.sdc]
    set_propagated_clock [all_clocks]
    puts "hold repair on the $mode mode's constraints"
    report_worst_slack -min
    repair_timing -hold -hold_margin $::grt_hold_margin -max_buffer_percent 1
  }
  # the function's constraints again, read over the test modes', for the repairs and reports that follow
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
}
# a level's own repair, defined in its grt_settings.tcl, runs here with the function's constraints in force
if {[info procs grt_level_repair] ne ""} {
  grt_level_repair $block
}
grt_electrical_repair
foreach inst $lockups {
  if {![string match DLLx1_* [[$inst getMaster] getName]]} {
    error "hold repair changed lockup latch [$inst getName] to [[$inst getMaster] getName]"
  }
  $inst setDoNotTouch 1
}

detailed_placement
global_connect
global_route -end_incremental {*}[expr {$::grt_allow_congestion ? {-allow_congestion} : {}}] \
  -congestion_report_file $reports/grt_congestion_repaired.rpt

# The incremental route's reroute of what the repair changed can lengthen nets again: partition-route-8's stage
# ended with 8 slew misses on its own last estimate (360.0 ps at _49471_/A, behind a buffer with 14 loads), which
# detailed routing kept (361.5 ps at sign-off) and a repair on that estimate took away; so the repair runs again
# while the estimate after the incremental route has misses.
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -global_routing
  set misses [sta::max_slew_violation_count]
  puts "slew misses after the incremental route, round $round: $misses"
  if {$misses == 0} {
    break
  }
  global_route -start_incremental
  grt_electrical_repair
  detailed_placement
  global_connect
  global_route -end_incremental {*}[expr {$::grt_allow_congestion ? {-allow_congestion} : {}}]
}
check_placement -verbose
check_supplies $block
puts "repair on global-route parasitics: [expr {[llength [$block getInsts]] - $cells_before}] cells added"
write_db $stage_dir/5_1_grt.odb

# timing and utilization that detailed routing starts from, with scan_en held as every 1 GHz mode holds it
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 10 -format full_clock -digits 1 -corner slow > $reports/grt_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock -digits 1 -corner fast > $reports/grt_hold.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
