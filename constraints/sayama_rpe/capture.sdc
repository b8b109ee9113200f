set sdc_mode capture
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.sdc]

# TESTCTL is the flop u_tap.test_mode, whose inverted output logic takes directly as well as through
# test_mode, so the held value is set on that output (1 for test_mode low); the flop's copies, one per partition,
# match the name too, and the tie cells that the flow's tie repair names after it are left out
set testctl_output [get_pins -of_objects [get_cells u_tap.test_mode* -filter "ref_name !~ TIE*"] -filter "direction == output"]

# scan capture from the tester
set_case_analysis 0 [get_ports scan_en]
# TESTCTL stays set while a pattern is captured
set_case_analysis 0 $testctl_output

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir resets.sdc]
source [file join $sdc_dir crossings.sdc]
