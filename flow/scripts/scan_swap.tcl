# every DFFHQN becomes the SDFH of its drive and threshold under the same name, with SE on scan_en and, until
# the chains are stitched, SI on its own QN, which loads QN as the next link of a chain would
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}
set swapped 0
set added_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive tag]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$tag]
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  set added_area [expr {$added_area + ([$scan_master getWidth] * [$scan_master getHeight] - [$master getWidth] * [$master getHeight]) / double($dbu * $dbu)}]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm SE] connect $scan_enable
  if {$output ne "NULL"} {
    [$scan_flop findITerm QN] connect $output
    [$scan_flop findITerm SI] connect $output
  } else {
    [$scan_flop findITerm SI] connect $data
  }
  incr swapped
}
puts [format "scan swap: %d flops, %.1f um2 added" $swapped $added_area]
