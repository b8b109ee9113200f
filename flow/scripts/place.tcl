set scripts [file dirname [info script]]
set stage_dir $::env(STAGE_DIR)
source $scripts/libraries.tcl
source $scripts/checks.tcl

read_db $stage_dir/2_floorplan.odb
source $scripts/settings.tcl
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# global placement, driven by timing at the slow corner
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1

# the top's region has kept its cells in the strips and margins; legalization and repair buffers are free of it
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# scan chains by the flops' global placement
source $scripts/scan_stitch.tcl
write_db $stage_dir/3_1_global.odb

# the checks that stop a landing
check_constraints $stage_dir/check_setup.txt
check_macros $block
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
  detailed_placement
  global_connect
  check_placement -verbose
  check_supplies $block
  puts "global placement checks passed"
  exit
}

# electrical repair, then setup repair on the placement estimate
estimate_parasitics -placement

# scan_en is held by case analysis in every mode and repair takes a held net as a constant, so it is freed
# for the electrical repair to give its one SE pin per flop a buffer tree
set held [get_ports scan_en]
unset_case_analysis $held
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $held
# a margin for what the tree and the wires take later
repair_timing -setup -setup_margin 50 -max_passes 20

# legal placement, and supplies for repair's new cells
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_supplies $block

write_db $stage_dir/3_place.odb
source $scripts/report.tcl
