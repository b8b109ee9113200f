set sdc_mode func
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.sdc]

# functional mode: no scan, no test mode, collars released
set_case_analysis 0 [get_ports {scan_en test_mode bist_sel}]

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir crossings.sdc]
