# the partition's routing stage, sourced by flow/scripts/route.tcl

# partition-route-6 stood at 63, 6, 5 and 5 violations after its fourth to seventh passes (one M2 short and four
# M3 spacings to VSS) and came clean in its eighth, so the router's later passes, which rip up wider, are allowed
set ::route_passes 12
