include = "signoff/aeq_top.limits.toml"
design = "designs/aeq_top.json"

[files]
synth = "build/aeq_top/synth.v"
odb = "build/aeq_top/final.odb"
gds = "build/aeq_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aeq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aeq_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "aeq_lane"
lef = "build/aeq_lane/aeq_lane.lef"
gds = "build/aeq_lane/final.gds"
lib = { slow = "build/aeq_lane/aeq_lane_ss.lib", fast = "build/aeq_lane/aeq_lane_ff.lib", typical = "build/aeq_lane/aeq_lane_tt.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; functional mode holds scan_en and test_mode low"

# PORT BUDGETS OF THE SCAN CHAINS AND OTHER PINS, FUNCTIONAL MODE
# scan_en is low in the functional mode, so the chains carry no data and their pins get a tenth of a clk_core cycle outside.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.0941]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.0941]
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# PORT BUDGETS, SHIFT MODE
# Shift runs every port at 100 MHz with the functional delays as written, so the functional budgets bound it.
[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 0.423]
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.423]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
