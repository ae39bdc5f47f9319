set mode func
set clk_period 1072
set tck_period 40000

# MODE
# Scan shifting is off in functional operation
set_case_analysis 0 [get_ports scan_en]

# The TAP holds an instruction other than SCAN_MODE
set_case_analysis 0 [get_pins u_tap.u_test_mode_buffer/Y]

# Collars pass the functional ports to the macros, so paths from the MBIST
# engine into the macros are timed in the bist mode alone
set_case_analysis 0 [get_pins *u_collar.u_engine_buffer/Y]

source [file join [file dirname [info script]] mfc.sdc]
