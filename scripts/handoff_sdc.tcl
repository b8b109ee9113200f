set root $::env(RPE_ROOT)
set level $::env(LEVEL)
set mode $::env(HANDOFF_MODE)
set stage_dir $::env(STAGE_DIR)
set out $::env(HANDOFF_SDC)

# every corner at once, so that at_mean_arrival picks the register nearest the mean at all three
set ::env(FLOW_CORNERS) "slow typical fast"
source $root/flow/scripts/corners.tcl

read_db $stage_dir/6_final.odb
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $stage_dir/6_final.spef
}

# port delays count from the built tree's mean arrival, as in sign-off
set ::clock_tree_built 1
read_sdc $root/constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $out
puts "HANDOFF SDC $level $mode written to $out"
