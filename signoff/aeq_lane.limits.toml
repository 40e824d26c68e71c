kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# OUTLINE AT RTL FREEZE
# 97.956 x 86.67 um: the synthesized lane at 58% of the core after the growth of scan, clock tree and repair.
[[goal]]
figure = "die_area_um2"
max = 8490
