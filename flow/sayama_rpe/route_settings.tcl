# the top's routing stage, sourced by flow/scripts/route.tcl

# top-route-3 stood at 8,737, 1,256, 345 and 19 violations after its four passes and kept 4, and
# partition-route-6 came clean only in its eighth pass, which rips up wider than the first six
set ::route_passes 10
