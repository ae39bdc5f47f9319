# Release 1.4 at 933 MHz: release 1.1's routed database with the link-window ECO (plan, Release
# 1.2: link window ECO), the reset-window ECO (plan, Release 1.3: link window after every
# functional reset) and the speed ECO (plan, Release 1.4: the 8,533 MT/s speed grade) on top.
# The design description and the synthesized netlist are those of the copy with every patch
# under eco/ applied.
include = ["signoff/mfc_eco.limits.toml", "signoff/mfc_933.toml", "signoff/mfc_power.toml", "signoff/mfc_project.toml"]
name = "mfc_eco"
design = "build/mfc_eco/design.json"

[files]
synth = "build/mfc_eco/synth/mfc.v"
def = "build/mfc_eco/final/mfc.def"
gds = "build/mfc_eco/final/mfc.gds"

# LINK WINDOW
# Each link stays low at least the minimum reset length plus four cycles after every functional
# reset (Tomar-MFC interface, Fabric transfers and Translation). Each run gives its least
# window, and the goals hold the least over the runs.
[[goal]]
figure = "bench_min_fab_link_low_cycles"
min = 12

[[goal]]
figure = "bench_min_rfl_link_low_cycles"
min = 12

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/mfc.lef"
built = "build/mfc_eco/handoff/mfc.lef"

[[rebuilt]]
committed = "views/mfc_pins.csv"
built = "build/mfc_eco/handoff/mfc_pins.csv"

# FROZEN
# Release 1.4 starts from release 1.3's routed DEF, the reset-window stage's output, and changes
# only threshold voltages: each swapped cell keeps its footprint, pins, place and nets. Left out:
# netlist, because the swapped cells' masters change, and base_layers, because a swap changes the
# cell's implant layers in the GDS. No cell changed footprint, so every metal and via layer is
# held.
[frozen]
start = "build/mfc_eco/reset/mfc.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "a threshold-voltage swap changes a cell's master and implant layers, and nothing else"
