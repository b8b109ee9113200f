set reports $stage_dir/reports
file mkdir $reports

# timing at the slow corner with the sign-off constraints of the main mode
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock -fields {fanout capacitance slew} -digits 1 > $reports/setup.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format full_clock -digits 1 > $reports/hold.txt
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
report_worst_slack -max
report_tns

# area, cells and threshold mix, without taps
set cells 0
set cell_area 0.0
set macro_area 0.0
set mix {L 0 R 0 SL 0}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
    dict incr mix $tag
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report_design_area
report_cell_usage -file $reports/cell_usage.txt

# congestion estimate from a global route that may overflow
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $reports/congestion.rpt -verbose

set metrics [open $stage_dir/3_place.metrics w]
puts $metrics [format "setup_wns_ps %.1f" [expr {$setup_wns * 1e12}]]
puts $metrics [format "setup_tns_ps %.1f" [expr {$setup_tns * 1e12}]]
puts $metrics [format "hold_wns_ps %.1f" [expr {$hold_wns * 1e12}]]
puts $metrics [format "cells %d" $cells]
puts $metrics [format "cell_area_um2 %.1f" $cell_area]
puts $metrics [format "macro_area_um2 %.1f" $macro_area]
puts $metrics [format "utilization_pct %.1f" $utilization]
puts $metrics [format "slvt_pct %.1f" [expr {100.0 * [dict get $mix SL] / max($cells, 1)}]]
puts $metrics [format "lvt_pct %.1f" [expr {100.0 * [dict get $mix L] / max($cells, 1)}]]
puts $metrics [format "rvt_pct %.1f" [expr {100.0 * [dict get $mix R] / max($cells, 1)}]]
close $metrics
