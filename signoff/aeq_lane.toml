include = "signoff/aeq_lane.limits.toml"
design = "designs/aeq_lane.json"

# The lane's root gates pass every clk_core pulse, every second and every fourth, so its three core clocks rise together.
related_clocks = [["clk_core", "clk_div2", "clk_div4"]]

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lock-up latch after the clock root's registers, which take clk_core from the pin ahead of the tree; open while clk_core is low, it holds their shift data for the chain's last tree flop; its output reaches only that flop's scan input, which functional mode deselects with scan_en low"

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
name = "div_phase*"
modes = ["func"]
input_ns = [0.0, 0.4705]
driver = "BUFx2_ASAP7_75t_R"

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

# CROSSINGS BETWEEN THE RING AND THE CORE SIDE
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_frame.request_toggle", "u_ring_node.u_frame.ring_side_hold", "u_ring_node.u_core_port.acknowledge_toggle", "u_ring_node.u_core_port.core_side_hold"]
reason = "toggle handshake: the request, the acknowledge and each half's hold enter the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
to = ["u_ring_node.u_frame.u_sync_core_reset.first_stage"]
reason = "the core reset enters the ring side through a plain two-flop data synchronizer, which the ring half reads as a hold request"

[[crossing]]
scheme = "synchroniser"
from = ["rst_ring_n"]
to = ["u_ring_node.u_core_port.u_sync_ring_reset.first_stage"]
reason = "the ring reset enters the core side through a plain two-flop data synchronizer, which the core half reads as a hold request"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
reason = "within its own domain each reset pin is the top's registered synchronous reset of that clock, timed by the input delay of the lane's constraints; the lane registers rst_core_n again on clk_div2 and clk_div4, which are related to clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_frame.request_address", "u_ring_node.u_frame.request_write"]
reason = "held by the ring half from the request toggle until the acknowledge returns; the core half takes them when its synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_core_port.response_read_data", "u_ring_node.u_core_port.response_error"]
reason = "held by the core half from the acknowledge toggle until the next request; the ring half takes them when its synchronized acknowledge changes"

[[crossing]]
scheme = "static"
from = ["lane_id"]
reason = "tied to the lane's index in the top, so it never changes after power-up"
