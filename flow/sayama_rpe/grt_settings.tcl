# the top's global-route stage, sourced by flow/scripts/grt.tcl

# each partition's part_id pins are tied at the top, and top-route-1 and -2 drove them from tie cells up to a
# partition's width away (slew up to 4.17 ns at the slow corner); each load gets a tie of its own beside it
set ::grt_tie_repair 1
