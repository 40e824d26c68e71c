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
