# the top's repair after routing, sourced by flow/scripts/eco.tcl

# each partition's part_id pins are tied at the top, and top-route-1 drove them from tie cells up to a
# partition's width away (slew up to 4.1 ns at the slow corner)
set ::eco_tie_repair 1
