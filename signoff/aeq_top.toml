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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lock-up latch after the hub's root registers, which take clk_core from the pin ahead of the tree; open while clk_core is low, it holds their shift data for the chain's last tree flop; its output reaches only that flop's scan input, which functional mode deselects with scan_en low"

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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clocking.u_core_reset_sync.first_stage", "u_clocking.u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "the core reset pin is asserted asynchronously and released through a two-flop reset synchronizer on clk_core; the synchronizer output falls with the pin and is taken only by registers on clk_core, the sequencer's and the SRAM enable, so no SRAM pin and no other logic sees the pin between clock edges"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_clocking.u_ring_reset_sync.first_stage", "u_clocking.u_ring_reset_sync.second_stage"]
modes = ["func"]
reason = "the ring reset pin is asserted asynchronously and released through a two-flop reset synchronizer on clk_ring"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_frame.request_toggle", "u_ring_node.u_frame.ring_side_hold", "u_ring_node.u_core_port.acknowledge_toggle", "u_ring_node.u_core_port.core_side_hold"]
reason = "toggle handshake of ring node 0: the request, the acknowledge and each half's hold enter the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.core_reset_n"]
to = ["u_ring_node.u_frame.u_sync_core_reset.first_stage"]
reason = "the core reset enters the ring side of node 0 through a plain two-flop data synchronizer, which the ring half reads as a hold request"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.ring_reset_n"]
to = ["u_ring_node.u_core_port.u_sync_ring_reset.first_stage"]
reason = "the ring reset enters the core side of node 0 through a plain two-flop data synchronizer, which the core half reads as a hold request"

[[crossing]]
scheme = "other"
from = ["u_clocking.core_reset_n", "u_clocking.ring_reset_n"]
to = ["u_lane_*.rst_core_n", "u_lane_*.rst_ring_n"]
reason = "each lane takes the registered reset of its own domain there and crosses it to its other domain through its own two-flop synchronizer, which the lane's own crossings check covers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_frame.request_address", "u_ring_node.u_frame.request_write", "u_ring_node.u_frame.request_data"]
reason = "held by the ring half from the request toggle until the acknowledge returns; the core half takes them when its synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_core_port.response_read_data", "u_ring_node.u_core_port.response_error"]
reason = "held by the core half from the acknowledge toggle until the next request; the ring half takes them when its synchronized acknowledge changes"
