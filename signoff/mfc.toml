# Release 2.0 at 933 MHz (clk at 1.072 ns)
include = ["signoff/mfc.limits.toml", "signoff/mfc_933.toml", "signoff/mfc_power.toml", "signoff/mfc_project.toml"]
design = "design.json"

[files]
synth = "build/mfc/synth/mfc.v"
def = "build/mfc/final/mfc.def"
gds = "build/mfc/final/mfc.gds"

# HAND-OFF VIEWS
# Release 2.0 keeps the abstract and pin order of release 1.4, so that it replaces 1.4 in place.
[[rebuilt]]
committed = "views/mfc.lef"
built = "build/mfc/handoff/mfc.lef"

[[rebuilt]]
committed = "views/mfc_pins.csv"
built = "build/mfc/handoff/mfc_pins.csv"
