set sdc_mode bist
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.sdc]

# BIST holds every macro port through the collars
set_case_analysis 1 [get_ports bist_sel]

# scan and test mode stay off while BIST runs
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir crossings.sdc]
