kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram7_64x256 = 1.5, fakeram7_128x64 = 1.5 }

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.0283]

[[timing.clock]]
name = "clk_div2"
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.010, 0.0565]

[[timing.clock]]
name = "clk_div4"
modes = ["func"]
period_ns = 3.764
uncertainty_ns = [0.010, 0.1130]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "sym_*"
modes = ["func"]
output_ns = [0.0, 0.423]
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_symbols_per_cycle"
min = 4.0

[[goal]]
figure = "bench_tap_loop_cycles"
max = 18

[[goal]]
figure = "bench_matrix_loop_cycles"
max = 10

# OUTLINE AT RTL FREEZE
# 488.4 x 170.7 um: four lanes and three channels in a row, the 80 um strip under them, and the capture bay east of lane 3.
[[goal]]
figure = "die_area_um2"
max = 83373
