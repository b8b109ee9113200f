# the partition's global-route stage, sourced by flow/scripts/grt.tcl

# detailed routing raised slew over the global route's estimate by up to 15% (partition-route-6: 333.8 ps at
# _56111_/C at the fast corner, on an 80-load net of 23 fF of wire that met the estimate with the 10% margin),
# so the electrical repair aims a quarter under the limit
set ::grt_slew_margin 25

# partition-route-7's scan_out[13] was driven by a buffer 208 um from its pin (338 ps of slew at sign-off);
# the next output ran 97 um and passed, and at 80 um the rule put 36 repeaters beside the west edge's pins
set ::grt_port_repeat_um 120
