include = "signoff/aeq_lane.limits.toml"
design = "designs/aeq_lane.json"

[files]
synth = "build/aeq_lane/synth.v"
odb = "build/aeq_lane/final.odb"
gds = "build/aeq_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aeq_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aeq_lane_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; functional mode holds scan_en and test_mode low"

# The lane is tested where it stands in the top, so the top's SRAMs need models here too.
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# PORT BUDGETS OF THE LANE, FUNCTIONAL MODE
# The lane keeps the block's budgets on its sample, symbol and ring ports, and half or less of a cycle on its interfaces to the top.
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
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 5
[[timing.port]]
name = "cap_*"
modes = ["func"]
output_ns = [0.0, 0.4705]
load_ff = 10

[[timing.port]]
name = "tap_data*"
modes = ["func"]
input_ns = [0.0, 0.941]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "grad_data*"
modes = ["func"]
output_ns = [0.0, 0.941]
load_ff = 10

[[timing.port]]
name = "mtx_data*"
modes = ["func"]
input_ns = [0.0, 1.882]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "npca_*"
modes = ["func"]
output_ns = [0.0, 2.823]
load_ff = 10

[[timing.port]]
name = "rst_*"
modes = ["func"]
input_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "lane_id*"
modes = ["func"]
input_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4705]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4705]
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
