set scripts [file dirname [info script]]
set stage_dir $::env(STAGE_DIR)
set view $::env(VIEW)
if {$view ne "lef"} {
  set ::env(FLOW_CORNER) $view
}
source $scripts/libraries.tcl

read_db $stage_dir/3_place.odb
source $scripts/settings.tcl

# the top's wires drive the ports, so the views carry no driver of their own
set ::sdc_ideal_drivers 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

file mkdir $stage_dir/abstract
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/abstract/rpe_partition.lef
} else {
  write_timing_model -library_name rpe_partition_$view -cell_name rpe_partition $stage_dir/abstract/rpe_partition_$view.lib
}
