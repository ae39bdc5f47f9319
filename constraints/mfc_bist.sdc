set mode bist
# The grade's at-speed clk period, in ps, comes from the environment (CLK_PERIOD_PS): 1072 at
# 933 MHz and 937.5 at 1,066.7 MHz. Without it the constraints stop here.
set at_speed_period $::env(CLK_PERIOD_PS)
set clk_period $at_speed_period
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
