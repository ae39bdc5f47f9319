set mode shift
set clk_period 10000
set tck_period 10000

# MODE
# The chains shift with scan_en high
set_case_analysis 1 [get_ports scan_en]

# SCAN_MODE is the current TAP instruction while the chains shift
set_case_analysis 1 [get_pins u_tap.u_test_mode_buffer/Y]

source [file join [file dirname [info script]] mfc.sdc]
