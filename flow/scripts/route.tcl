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

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M2 0.4
# a level's own routing settings, if it has any; route_passes bounds detailed routing
set ::route_passes 6
set level_settings [file join $scripts .. $::env(LEVEL) route_settings.tcl]
if {[file exists $level_settings]} {
  source $level_settings
}
set reports $stage_dir/reports
file mkdir $reports

# global route of the netlist that the clock-tree stage repaired; repair on global-route parasitics is left out
# because its hold buffers made the incremental reroute fail on congestion (GRT-0232)
global_route -congestion_iterations 30 -congestion_report_file $reports/route_congestion.rpt -verbose
write_db $stage_dir/5_1_grt.odb
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# the kit's technology file has no antenna rules, so the check finds nothing to repair
check_antennas -report_file $reports/antenna.txt

# partition-route-1 had 58 violations after its fourth pass and 26 after its fifth, and then gained about one
# a pass at six minutes each; a bounded run always writes its database, and the report lists what is left
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter $::route_passes
global_connect
write_db $stage_dir/5_route.odb
