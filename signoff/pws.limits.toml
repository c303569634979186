# pws, the pixel wave scheduler: limits from its specification
kind = "block"
kit = "asap7"

# planned 48,000 cells at SLOTS = 16; this is twice that, since synthesis settings alone move the count by half
cells = 96000

[limits]
ir_drop_pct = 3

# 3 mW taken for each SRAM
[power]
macro_mw = { fakeregfile_64x64 = 3.0, fakeregfile_128x64 = 3.0 }

# M8 and M9 carry only the power grid
[routing]
top_layer = "M7"

# clocks, by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ctl_clk_out"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.035]
optional = true

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ctl_clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.035]
optional = true

# port budgets in functional mode, from the mean clock arrival at the port registers
[[timing.port]]
name = "stamp_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "cmp_*"
modes = ["func"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = "fence_*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 1.110]
output_ns = [0.0, 1.110]

# reset, test and scan pins, which the specification gives no budget
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# sustained workload: one stamp in and one beat out per cycle
[[goal]]
figure = "bench_stamps_per_cycle"
min = 0.99

[[goal]]
figure = "bench_beats_per_cycle"
min = 0.99

# outline at RTL freeze: 52% utilization at 1.8:1, from the measured cell area
[[goal]]
figure = "die_area_um2"
max = 23800

# 1.8:1 outline, long side south
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.78
max = 1.82
