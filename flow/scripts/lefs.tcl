set platform $::env(FLOW_HOME)/platforms/asap7

# technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VT) {
  set tag [string map {VT ""} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}

# the hardened partition at the top
if {$::env(LEVEL) eq "sayama_rpe"} {
  read_lef $::env(PARTITION_VIEWS)/rpe_partition.lef
}
