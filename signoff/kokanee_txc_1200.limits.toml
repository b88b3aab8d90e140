kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# SPEED GRADE 1200
# The 1.2 GHz grade of Kokanee-TXC. The SRAM power estimates of the specification scale with the
# clock (1.2 / 1.067), and every port budget but the reset's keeps its share of the period.
[power]
macro_mw.fakeram_256x128 = 3.38
macro_mw.fakeram7_128x64 = 1.69
macro_mw.fakeram7_64x256 = 2.25

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.292]
output_ns = [0.0, 0.292]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tex_*"
modes = ["func"]
input_ns = [0.0, 0.334]
output_ns = [0.0, 0.334]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.417]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "miss_*"
modes = ["func"]
output_ns = [0.0, 0.459]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The parent's reset synchronizer for this block drives rst_n, so its arrival is earlier than the
# requests'. At 281 ps the reset feed-through to miss_valid keeps the 63 ps that it has at 1.067 GHz.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.281]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.292]
output_ns = [0.0, 0.292]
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
[[goal]]
figure = "die_area_um2"
max = 45878.8
