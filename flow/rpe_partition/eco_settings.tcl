# the partition's repair after routing, sourced by flow/scripts/eco.tcl

# sign-off's extraction put partition-route-6's output paths 12.9 ps below the flow's (+5.7 ps in the flow,
# -7.2 ps at ch_wr_data[235] at sign-off), so setup is swapped to a margin above that
set ::eco_setup_margin 20
