set sdc_mode shift
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.sdc]

# scan shift at the tester rate
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir crossings.sdc]
