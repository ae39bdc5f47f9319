# The 933 MHz grade (clk at 1.072 ns) of mfc: the modes, with the grade's at-speed clk period in
# ps, which the constraints read in every mode (shift keeps 100 MHz for its clocks and bounds the
# asynchronous inputs at the grade's period), and the workload power goal.

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mfc_func.sdc"]
vars = { CLK_PERIOD_PS = "1072" }

[[mode]]
name = "shift"
sdc = ["constraints/mfc_shift.sdc"]
vars = { CLK_PERIOD_PS = "1072" }

[[mode]]
name = "capture"
sdc = ["constraints/mfc_capture.sdc"]
vars = { CLK_PERIOD_PS = "1072" }

[[mode]]
name = "bist"
sdc = ["constraints/mfc_bist.sdc"]
vars = { CLK_PERIOD_PS = "1072" }

# WORKLOAD POWER
# The clock gates must keep the workload power at least 13% below release 1.0's 94.5 mW (plan,
# Release 1.1: clock gating).
[[goal]]
figure = "power_mw"
max = 82.0
