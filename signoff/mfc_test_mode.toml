# Crossings of the final layout at 933 MHz with test mode left free, run with --only crossings.
# The sign-off configurations hold test mode at a constant in every mode, so the test-mode level
# from tck into clk is seen here alone.
include = ["signoff/mfc.limits.toml", "signoff/mfc_933.toml", "signoff/mfc_power.toml", "signoff/mfc_project.toml"]
design = "design.json"

[files]
synth = "build/mfc/synth/mfc.v"
def = "build/mfc/final/mfc.def"
gds = "build/mfc/final/mfc.gds"

# The four modes of mfc come from its grade file, and this mode follows them.
[[mode]]
name = "test_free"
sdc = ["constraints/mfc_test_mode.sdc"]
vars = { CLK_PERIOD_PS = "1072" }

# With test mode free, rst_n also reaches the registers through the synchronizer's bypass.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["test_free"]
reason = "the functional reset, through its two-flop synchronizer and, with test mode free, through the test-mode bypass"

[[crossing]]
scheme = "static"
from = ["u_tap.scan_mode"]
reason = "test mode, a flop of the TAP on the falling edge of tck that loads only at Update-IR and changes only when SCAN_MODE is entered or left, with clk stopped"
