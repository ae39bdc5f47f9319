kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.9375

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "tck"
modes = ["func", "capture", "bist"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "tck"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.port]]
name = "cmd_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "ls_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "fab_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.540]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "rfl_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.540]
output_ns = [0.0, 0.540]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "ahb_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.540]
output_ns = [0.0, 0.540]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# Each access costs the same energy at either grade, so the macro estimates
# scale with the clock (1.072 / 0.9375), rounded up
[power]
macro_mw.fakeram_256x128 = 3.44
macro_mw.fakeram7_64x256 = 3.44
macro_mw.fakeregfile_64x64 = 1.72
macro_mw.fakeregfile_128x64 = 1.72

[[goal]]
figure = "bench_get_beat_pct"
min = 99

[[goal]]
figure = "bench_put_beat_pct"
min = 99

[[goal]]
figure = "bench_bist_cycles"
max = 50000

# Outline frozen with the clock-gated RTL: a rectangle of height 1.3 times
# width at 54% utilization, die 181.548 x 235.980 um
[[goal]]
figure = "die_area_um2"
max = 42842

# Workload power of the 8,533 MT/s grade: the 933 MHz goal of 82.0 mW
# scaled by the clock ratio 1.072 / 0.9375
[[goal]]
figure = "power_mw"
max = 93.7
