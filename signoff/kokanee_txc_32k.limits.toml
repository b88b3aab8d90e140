kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# 32 KB DERIVATIVE
# Fourteen SRAMs. The specification's 3 mW a data bank is split over the bank's two way SRAMs,
# since a read or a fill enables one of them. A tag bank of twice the depth is taken at 2.0 mW.
[power]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_64x256 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.328]
output_ns = [0.0, 0.328]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tex_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.469]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "miss_*"
modes = ["func"]
output_ns = [0.0, 0.516]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.328]
output_ns = [0.0, 0.328]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_hit_quads_per_kcycle"
min = 990

[[goal]]
figure = "bench_hit_latency_cycles"
max = 13

# FROZEN OUTLINE
# The bounding rectangle of the derivative's L, 311.040 x 207.360 um, frozen at its RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 64497.3
