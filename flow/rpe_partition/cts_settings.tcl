# the partition's clock-tree stage, sourced by flow/scripts/cts.tcl

# with scan_en free, setup repair spent its passes on the 1 GHz budget of paths that only shift uses, at the
# tester's 10 ns (partition-route-4: -155.8 ps at SE pins after the tree)
set ::cts_scan_en_held_for_setup 1
