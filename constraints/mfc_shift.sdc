set mode shift
# Shift runs both clocks at 100 MHz. The grade's at-speed clk period, in ps, still bounds the
# asynchronous inputs, and comes from the environment (CLK_PERIOD_PS): 1072 at 933 MHz and
# 937.5 at 1,066.7 MHz. Without it the constraints stop here.
set at_speed_period $::env(CLK_PERIOD_PS)
set clk_period 10000
set tck_period 10000

# MODE
# The chains shift with scan_en high. It is held at 1 only where it selects scan data, at the
# scan flops' SE pins and at any scan mux in front of an asynchronous-reset flop. The clock
# gates' test pins stay free, because a gate whose test enable is held at 1 passes no rising
# edge in the timer and every gated register would go untimed. The clock then reaches every
# gate, and scan_en is timed at each gate's test pin.
set scan_flops [get_cells * -filter "ref_name =~ SDFH*"]
if {![llength $scan_flops]} {
    error "shift constraints: the netlist has no scan flops"
}
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
set scan_muxes [get_cells -quiet scan_mux_*]
if {[llength $scan_muxes]} {
    set_case_analysis 1 [get_pins -of_objects $scan_muxes -filter "lib_pin_name == B2"]
    set_case_analysis 0 [get_pins -of_objects $scan_muxes -filter "lib_pin_name == A2"]
}

# SCAN_MODE is the current TAP instruction while the chains shift
set_case_analysis 1 [get_pins u_tap.u_test_mode_buffer/Y]

source [file join [file dirname [info script]] mfc.sdc]
