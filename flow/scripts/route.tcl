set scripts [file dirname [info script]]
set stage_dir $::env(STAGE_DIR)
source $scripts/corners.tcl
source $scripts/checks.tcl

read_db $stage_dir/5_1_grt.odb
source $scripts/settings.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
# a level's own routing settings, if it has any; route_passes bounds detailed routing
set ::route_passes 6
set level_settings [file join $scripts .. $::env(LEVEL) route_settings.tcl]
if {[file exists $level_settings]} {
  source $level_settings
}
set reports $stage_dir/reports
file mkdir $reports

# the kit's technology file has no antenna rules, so the check finds nothing to repair
check_antennas -report_file $reports/antenna.txt

# detailed routing on the guides that the global-route stage left in the database;
# partition-route-1 had 58 violations after its fourth pass and 26 after its fifth, and then gained about one
# a pass at six minutes each; a bounded run always writes its database, and the report lists what is left
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter $::route_passes
global_connect
write_db $stage_dir/5_route.odb
