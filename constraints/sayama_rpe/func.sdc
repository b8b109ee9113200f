set sdc_mode func
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.sdc]

# TESTCTL is the flop u_tap.test_mode, whose inverted output logic takes directly as well as through
# test_mode, so the held value is set on that output (1 for test_mode low); the flop's copies, one per partition,
# match the name too, and the tie cells that the flow's tie repair names after it are left out
set testctl_output [get_pins -of_objects [get_cells u_tap.test_mode* -filter "ref_name !~ TIE*"] -filter "direction == output"]

# functional mode: TESTCTL clear, no scan
set_case_analysis 0 [get_ports scan_en]
# functional mode: test_mode low from the TESTCTL register
set_case_analysis 1 $testctl_output
# functional mode: the sequencer releases every collar
set_case_analysis 0 [get_pins */bist_sel]

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir resets.sdc]
source [file join $sdc_dir crossings.sdc]
