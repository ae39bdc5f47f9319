set mode func
# The grade's at-speed clk period, in ps, comes from the environment (CLK_PERIOD_PS): 1072 at
# 933 MHz and 937.5 at 1,066.7 MHz. Without it the constraints stop here.
set at_speed_period $::env(CLK_PERIOD_PS)
set clk_period $at_speed_period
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
