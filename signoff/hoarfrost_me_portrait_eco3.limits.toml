# the metal-only change eco3 on the portrait derivative's spare islands; every limit is the portrait's
kind = "block"
kit = "ihp-sg13g2"

# about 32,000 cells as placed; a ceiling of twice that, since synthesis settings alone move the count by half
cells = 64000

[timing]

# CLOCKS

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# PORTS

[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20

# rec_tready has no figure of its own and takes the stream's
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[limits]
ir_drop_pct = 3

# the nine SRAMs: four 256x64, two 64x64, two 256x32 and one 256x16
[[goal]]
figure = "macro_area_um2"
min = 600700
max = 600900

# one macroblock per 240 core cycles on the sustained workload
[[goal]]
figure = "bench_mb_cycles"
max = 240

# the block's die area turned upright: a 1:1.4 die of 1,341.90 um wide x 1,878.24 um tall
[[goal]]
figure = "die_area_um2"
min = 2518000
max = 2523000

[[goal]]
figure = "die_width_um"
min = 1341.4
max = 1342.4

[[goal]]
figure = "die_height_um"
min = 1877.7
max = 1878.8
