# Release 1.4 at the 8,533 MT/s speed grade: the ECOs' layout (plan, Release 1.4: the 8,533 MT/s
# speed grade) with clk at 0.9375 ns (1,066.7 MHz). The layout, netlist and GDS are those of
# mfc_eco; the design description is the twice-patched copy's with clk at 0.9375 ns, so that
# every bench run and the power workload run at this grade's period.
include = ["signoff/mfc_1067.limits.toml", "signoff/mfc_power.toml", "signoff/mfc_project.toml"]
name = "mfc_1067"
design = "build/mfc_1067/design.json"

[files]
synth = "build/mfc_eco/synth/mfc.v"
def = "build/mfc_eco/final/mfc.def"
gds = "build/mfc_eco/final/mfc.gds"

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

# LINK WINDOW
# Each link stays low at least the minimum reset length plus four cycles after every functional
# reset (Tomar-MFC interface, Fabric transfers and Translation), at this grade as at 933 MHz.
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
