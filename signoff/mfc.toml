include = ["signoff/mfc.limits.toml", "signoff/mfc_933.toml", "signoff/mfc_power.toml", "signoff/mfc_project.toml"]
design = "design.json"

[files]
synth = "build/mfc/synth/mfc.v"
def = "build/mfc/final/mfc.def"
gds = "build/mfc/final/mfc.gds"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/mfc.lef"
built = "build/mfc/handoff/mfc.lef"

[[rebuilt]]
committed = "views/mfc_pins.csv"
built = "build/mfc/handoff/mfc_pins.csv"
