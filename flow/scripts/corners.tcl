set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

# slow and fast corners in one session for repair, or the one corner of a timing view; the fakeram macros
# have one view, read in every corner
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow fast"}]
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach vt $::env(FLOW_VT) {
    # the kit also ships a later fast RVT library beside the one that its flow reads
    set libs [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*]]
    foreach lib [lsearch -all -inline -not $libs *_250407.lib*] {
      read_liberty -corner $corner $lib
    }
  }
  foreach macro {fakeram7_128x64 fakeram7_64x256} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  if {$::env(LEVEL) eq "sayama_rpe"} {
    read_liberty -corner $corner $::env(PARTITION_VIEWS)/rpe_partition_${corner}.lib
  }
}
