set sdc_mode tap
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.sdc]

# the TAP may change test_mode and start BIST at any time here, so only scan is held off
set_case_analysis 0 [get_ports scan_en]

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir crossings.sdc]
