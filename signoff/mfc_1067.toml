# Release 2.0 at the 8,533 MT/s speed grade (clk at 0.9375 ns, 1,066.7 MHz): the same layout as
# mfc, with a design description whose clk is at this grade's period, so that every bench run and
# the power workload take it.
include = ["signoff/mfc_1067.limits.toml", "signoff/mfc_power.toml", "signoff/mfc_project.toml"]
name = "mfc_1067"
design = "build/mfc_1067/design.json"

[files]
synth = "build/mfc/synth/mfc.v"
def = "build/mfc/final/mfc.def"
gds = "build/mfc/final/mfc.gds"

# MODES
# The grade's at-speed clk period in ps, which the constraints read in every mode. Shift keeps
# 100 MHz for its clocks and bounds the asynchronous inputs at this grade's period.
[[mode]]
name = "func"
sdc = ["constraints/mfc_func.sdc"]
vars = { CLK_PERIOD_PS = "937.5" }

[[mode]]
name = "shift"
sdc = ["constraints/mfc_shift.sdc"]
vars = { CLK_PERIOD_PS = "937.5" }

[[mode]]
name = "capture"
sdc = ["constraints/mfc_capture.sdc"]
vars = { CLK_PERIOD_PS = "937.5" }

[[mode]]
name = "bist"
sdc = ["constraints/mfc_bist.sdc"]
vars = { CLK_PERIOD_PS = "937.5" }

# The workload power goal of this grade is the specification's (93.7 mW).

# SETUP
# Sign-off's setup figure is the worst over every mode, and shift keeps over 400 ps, so the
# specification's +50 ps at the slow corner binds on func, capture and bist.
[[goal]]
figure = "setup_slack_ns"
min = 0.050

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/mfc.lef"
built = "build/mfc/handoff/mfc.lef"

[[rebuilt]]
committed = "views/mfc_pins.csv"
built = "build/mfc/handoff/mfc_pins.csv"
