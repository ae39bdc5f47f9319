set mode capture
# The grade's at-speed clk period, in ps, comes from the environment (CLK_PERIOD_PS): 1072 at
# 933 MHz and 937.5 at 1,066.7 MHz. Without it the constraints stop here.
set at_speed_period $::env(CLK_PERIOD_PS)
set clk_period $at_speed_period
set tck_period 40000

# MODE
# Capture pulses come with scan_en low
set_case_analysis 0 [get_ports scan_en]

# SCAN_MODE stays the current TAP instruction through capture
set_case_analysis 1 [get_pins u_tap.u_test_mode_buffer/Y]

source [file join [file dirname [info script]] mfc.sdc]
