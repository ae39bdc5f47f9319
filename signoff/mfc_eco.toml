# Release 1.2: release 1.1's routed database with the link-window ECO (plan, Release 1.2: link
# window ECO). The design description and the synthesized netlist are the patched copy's, which
# the ECO target makes from the patches under eco/.
include = ["signoff/mfc_eco.limits.toml", "signoff/mfc_power.toml", "signoff/mfc_project.toml"]
name = "mfc_eco"
design = "build/mfc_eco/design.json"

[files]
synth = "build/mfc_eco/synth/mfc.v"
def = "build/mfc_eco/final/mfc.def"
gds = "build/mfc_eco/final/mfc.gds"

# LINK WINDOW
# Each link stays low at least the minimum reset length plus four cycles after a reset of
# minimum length (Tomar-MFC interface, Fabric transfers and Translation).
[[goal]]
figure = "bench_fab_link_low_cycles"
min = 12

[[goal]]
figure = "bench_rfl_link_low_cycles"
min = 12

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/mfc.lef"
built = "build/mfc_eco/handoff/mfc.lef"

[[rebuilt]]
committed = "views/mfc_pins.csv"
built = "build/mfc_eco/handoff/mfc_pins.csv"

# FROZEN
# The ECO starts from release 1.1's final DEF, the one that mfc's sign-off reads. Left out:
# netlist and logic, because the change adds three registers and their gates and turns the
# fabric link's compare from an AND3 into a NOR3, and base_layers, because the new cells stand
# on sites that fill held in 1.1.
[frozen]
start = "build/mfc/final/mfc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_core.dispatch.u_refill.link_wait*"]
reason = "the three new link-wait registers are new sinks of the free clock, on the leaf that clocks link_early beside them"
