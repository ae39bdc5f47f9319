set mode bist
set clk_period 1072
set tck_period 40000

# MODE
# Scan shifting is off while MBIST runs
set_case_analysis 0 [get_ports scan_en]

# MBIST runs under MBIST_CTRL and MBIST_STATUS, never under SCAN_MODE
set_case_analysis 0 [get_pins u_tap.u_test_mode_buffer/Y]

# Collars pass the MBIST engine to the macros, so the functional paths into
# the macros are timed in the func mode alone
set_case_analysis 1 [get_pins *u_collar.u_engine_buffer/Y]

source [file join [file dirname [info script]] mfc.sdc]
