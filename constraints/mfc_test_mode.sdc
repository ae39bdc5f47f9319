set mode test_free
# Functional mode with test mode left free, for the crossings check alone. With the case analysis
# on test mode taken away, the test-mode level shows as a crossing from tck into clk, and it must
# leave a single flop.
set at_speed_period $::env(CLK_PERIOD_PS)
set clk_period $at_speed_period
set tck_period 40000

# MODE
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins *u_collar.u_engine_buffer/Y]

source [file join [file dirname [info script]] mfc.sdc]
