set scripts [file dirname [info script]]
set stage_dir $::env(STAGE_DIR)
source $scripts/corners.tcl
source $scripts/checks.tcl

# the last repaired database: the ECO stage's, or the one that a level's later stages wrote
read_db $stage_dir/[expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "5_eco"}].odb
source $scripts/settings.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]

# fill, which carries only the rails, so the routed wires stay as they are; each threshold's implant needs
# fill of its own flavour
set fillers {}
foreach tag {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies $block

write_db $stage_dir/6_final.odb
write_def $stage_dir/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $stage_dir/6_final.v

# extracted timing at each corner, one after the other
set reports $stage_dir/reports
file mkdir $reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $stage_dir/6_final.spef
}
# the SDC after the extraction, as sign-off reads them, so that the port budgets' reference register is the one
# nearest the mean of the routed arrivals (read before it, the SDC named top-route-10's register 16.0 ps from it)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "final: port budgets of [lindex [split $key ,] 0] count from [lindex [split $key ,] 1]"
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock -fields {fanout capacitance slew} -digits 1 -corner slow > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock -digits 1 -corner fast > $reports/final_hold.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
