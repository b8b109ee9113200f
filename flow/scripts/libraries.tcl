set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

source $platform/liberty_suppressions.tcl

# timing views of one corner, with the fakeram macros' one view in every corner
foreach vt $::env(FLOW_VT) {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner_tag}_nldm_*.lib*]] {
    read_liberty $lib
  }
}
foreach macro {fakeram7_128x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# the hardened partition at the top
if {$::env(LEVEL) eq "sayama_rpe"} {
  read_liberty $::env(PARTITION_VIEWS)/rpe_partition_${corner}.lib
}
