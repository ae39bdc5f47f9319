# Settings that both configurations share, at either speed grade: port budgets, macros, scan,
# crossings, allowances, link windows, hold and mutants. Each configuration sets its own modes,
# with the grade's clk period as a mode variable, and its own workload power goal.

# PORT BUDGETS
# Shift keeps the at-speed delays of the functional ports, which the
# specification gives for the other modes only.
[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "ls_*"
modes = ["shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "fab_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.540]

[[timing.port]]
name = "rfl_*"
modes = ["shift"]
input_ns = [0.0, 0.540]
output_ns = [0.0, 0.540]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.540]
output_ns = [0.0, 0.540]

[[timing.port]]
name = "tms"
input_pct = [0, 75]

[[timing.port]]
name = "tdi"
input_pct = [0, 75]

[[timing.port]]
name = "tdo"
output_pct = [0, 25]

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the sixteen chains are stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "functional reset, asserted and released through the two-flop synchronizer of mfc_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizer, so the tester drives the reset from the pin and holds it steady around each clock pulse"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TAP reset, asynchronous to tck by the standard and released while TMS is high, so no state changes on the release"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_run"]
reason = "MBIST run bit, a level held by the TAP between updates and taken into clk by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.u_controller.test_logic_reset"]
reason = "TAP reset level, taken into clk by a two-flop synchronizer to reset the MBIST engine and its status"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done"]
reason = "MBIST done, a level held until the next run or TAP reset, taken into tck by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.status"]
reason = "MBIST status, held while done is high and captured by the TAP only with the synchronized done"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_htrans[0]"]
reason = "the AHB-Lite slave decodes haddr[11:2] of word transfers only, and htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches that the chain stitching puts where a scan chain passes between clk and tck"

# POWER
[power]
mode = "func"

# LINK WINDOW
# Each link stays low at least the minimum reset length plus four cycles after every functional
# reset (Tomar-MFC interface, Fabric transfers and Translation), at either grade. Each bench run
# gives its least window, and the goals hold the least over the runs.
[[goal]]
figure = "bench_min_fab_link_low_cycles"
min = 12

[[goal]]
figure = "bench_min_rfl_link_low_cycles"
min = 12

# HOLD
# Sign-off's own hold figure at the fast corner, on top of the locked 8 ps uncertainty, since the
# flow's extraction can read hold a few picoseconds kinder (plan, Release 2.0).
[[goal]]
figure = "hold_slack_ns"
min = 0.005

# UTILIZATION
# The outline's die area is a locked goal. The band is the plan's (Floorplan): 54% at the frozen outline.
[[goal]]
figure = "utilisation_pct"
min = 53
max = 55

# MUTANTS
[[mutants.keep]]
module = "mfc_index_check"
reason = "a simulation check of table indexes with no logic of its own; kept as written so that its assertion also runs under every mutant"
