# the top's repair after routing, sourced by flow/scripts/eco.tcl

# top-route-4 missed the port registers' 50 ps bound by 20.0 ps at the slow corner (u_job_queue.skid_entry)
set ::eco_port_skew_target 35
