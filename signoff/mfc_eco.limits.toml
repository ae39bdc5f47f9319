kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.072

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 1.072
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

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5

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
