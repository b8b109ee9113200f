# the top's routing stage, sourced by flow/scripts/route.tcl

# a trial detailed route of the top on the partition's clock-tree views stood at 4,314 violations at 80% of its
# first pass after 52 minutes on four threads; four passes bring such a count down to tens in the partition's
# runs (13,916, 2,375, 1,782, 58), and a fifth and sixth gained little there
set ::route_passes 4
