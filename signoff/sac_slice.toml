include = "signoff/sac_slice.limits.toml"
design = "designs/sac_slice.json"

[files]
synth = "build/sac_slice/synth.v"
def = "build/sac_slice/final.def"
gds = "build/sac_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slice_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/slice_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/slice_capture.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

# the top's two memories, for the bench that tests the slice where it stands
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches, open while the clock is low, where each chain leaves the slice, so the top's first flip-flop captures the bit half a cycle later"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the slice has no clock gate, clock mux or reset bypass to hold in test, and keeps the port so that its test ports match the plan's partition interface"

# slice port budgets, derived from the top: every slice input comes from a top
# register across the band and every output goes to a top register
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rst", "op_*", "cache_clear", "rpt_*", "wb_*", "bist_*", "scan_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["fill_data*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["rsp_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
