set mode capture
set clk_period 1072
set tck_period 40000

# MODE
# Capture pulses come with scan_en low
set_case_analysis 0 [get_ports scan_en]

# SCAN_MODE stays the current TAP instruction through capture
set_case_analysis 1 [get_pins u_tap.u_test_mode_buffer/Y]

source [file join [file dirname [info script]] mfc.sdc]
