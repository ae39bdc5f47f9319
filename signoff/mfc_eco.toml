# Release 1.3: release 1.1's routed database with the link-window ECO (plan, Release 1.2: link
# window ECO) and the reset-window ECO on top (plan, Release 1.3: link window after every
# functional reset). The design description and the synthesized netlist are those of the copy
# with every patch under eco/ applied.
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
# The second ECO starts from release 1.2's DEF, the link-window stage's output. Left out:
# netlist and logic, because the change adds three registers and their gates and moves inputs
# of three cells (the fabric link's compare, link_early's NOR2 and the hold's inverter), and
# base_layers, because the new cells stand on sites that fill held in 1.2.
[frozen]
start = "build/mfc_eco/layout/mfc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_core.dispatch.u_refill.link_wait*3*", "hold_tail*"]
reason = "the fourth link-wait register and the two hold-tail registers are new sinks of the free clock, on the leaves that clock link_wait[2] and the MBIST hold beside them"
