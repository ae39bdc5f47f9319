# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have typical views only, so they carry twice the derate of
# the cells.
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 6 [all_outputs]
set_load 8 [get_ports fab_* -filter "direction == output"]

# West outputs see the abutting neighbour's 3 fF at speed. Shift keeps the
# 6 fF that the specification gives every port without a budget of its own.
if {$mode ne "shift"} {
    set_load 3 [get_ports {cmd_* ls_*} -filter "direction == output"]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Command and local-store ports
set_input_delay {*}$outside -max 430 [get_ports {cmd_* ls_*} -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports {cmd_* ls_*} -filter "direction == input"]
set_output_delay {*}$outside -max 430 [get_ports {cmd_* ls_*} -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports {cmd_* ls_*} -filter "direction == output"]

# Fabric port
set_input_delay {*}$outside -max 590 [get_ports fab_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports fab_* -filter "direction == input"]
set_output_delay {*}$outside -max 540 [get_ports fab_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports fab_* -filter "direction == output"]

# Refill port and AHB-Lite slave
set_input_delay {*}$outside -max 540 [get_ports {rfl_* ahb_*} -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports {rfl_* ahb_*} -filter "direction == input"]
set_output_delay {*}$outside -max 540 [get_ports {rfl_* ahb_*} -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports {rfl_* ahb_*} -filter "direction == output"]

# Scan ports. The tester reaches them through the chip's pads, which take up
# to 40% of the period on each side. Every chain begins and ends on a clk flop.
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# TAP ports. The chip's TAP changes TMS and TDI on the falling edge of TCK
# and takes TDO on the rising edge, and its pads and wiring may use a quarter
# period, so TMS and TDI arrive three quarters of a period after the rising
# edge. The minimum stays 0 in case the chip launches them on the rising edge.
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max [expr {0.75 * $tck_period}] [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max [expr {0.25 * $tck_period}] [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]

# RESETS
# rst_n is asynchronous to clk and enters the two-flop synchronizer as data,
# or the registers straight through the bypass in test mode. Its paths are
# bounded to one at-speed clk period of the grade in every mode, shift
# included, and have no hold check.
set_max_delay $at_speed_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trst_n clears the TAP at any time and is released while TMS is high, so
# its release races no state change. Bounded like rst_n, without hold.
set_max_delay $at_speed_period -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# CROSSINGS BETWEEN CLK AND TCK
if {$mode ne "shift"} {
    # The MBIST run bit and the TAP reset are levels that the engine takes
    # through a two-flop synchronizer. The bound keeps the first stage's
    # settling time within one at-speed clk period, and hold means nothing
    # between asynchronous clocks.
    set_max_delay $at_speed_period -ignore_clock_latency -from [get_clocks tck] -to [get_pins u_mbist.u_sync.meta*/D]
    set_false_path -hold -from [get_clocks tck] -to [get_pins u_mbist.u_sync.meta*/D]

    # MBIST done goes to the TAP through a two-flop synchronizer.
    set_max_delay $at_speed_period -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_tap.u_done_sync.meta*/D]
    set_false_path -hold -from [get_clocks clk] -to [get_pins u_tap.u_done_sync.meta*/D]

    # The MBIST status holds while done is high, and the TAP captures it only
    # after the synchronized done, two tck cycles later. The bound keeps the
    # status well inside that wait.
    set_max_delay $at_speed_period -ignore_clock_latency -from [get_cells u_mbist.status*] -to [get_clocks tck]
    set_false_path -hold -from [get_cells u_mbist.status*] -to [get_clocks tck]

    # A scan chain passes between the clocks through a lockup latch. With
    # scan_en low the hop carries nothing, so it is only bounded like the
    # crossings above. The chains are stitched in the layout, and the
    # netlists before that have no such latch.
    set lockups [get_cells -quiet scan_lockup_*]
    if {[llength $lockups]} {
        set_max_delay $at_speed_period -ignore_clock_latency -from $lockups
        set_false_path -hold -from $lockups
    }
}

# SPARE CELLS
# Every input of a spare group, the flops' clock pins included, is tied low by
# the group's own tie cell. The timer carries no constant out of a tie cell, so
# the value is stated here, and the spare flops count as tied, not unclocked.
# The netlists before the spare stage have no such cell.
set spare_ties [get_pins -quiet spare_*_TIELOx1_*/L]
if {[llength $spare_ties]} {
    set_case_analysis 0 $spare_ties
}
