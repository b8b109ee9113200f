# the top's repair after routing, sourced by flow/scripts/eco.tcl

# top-route-4 missed the port registers' 50 ps bound by 20.0 ps at the slow corner (u_job_queue.skid_entry)
set ::eco_port_skew_target 35

# top-route-7's sign-off read setup 38.9 ps short at the slow corner at ch4_rd_valid into partition 4, hold
# 31.3 ps short at the fast corner from tms into u_tap.state_q[8], and slew over 320 ps at 11 pins at the slow
# corner (424.2 ps at _27157_/B); what the global-route stage leaves is swapped: drivers near the slew limit to
# a faster threshold where hold allows, and the data cells of endpoints under 10 ps of hold to a slower one
# where setup keeps its margin
set ::eco_slew_swap_margin 5
set ::eco_hold_swap_margin 10
