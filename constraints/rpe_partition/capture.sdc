set sdc_mode capture
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.sdc]

# scan capture at the tester rate
set_case_analysis 0 [get_ports scan_en]

# test mode stays set while a pattern is captured
set_case_analysis 1 [get_ports test_mode]

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir crossings.sdc]
