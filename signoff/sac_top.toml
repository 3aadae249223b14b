include = "signoff/sac_top.limits.toml"
design = "designs/sac_top.json"
patience = 3.0

[files]
synth = "build/sac_top/synth.v"
def = "build/sac_top/final.def"
gds = "build/sac_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/jtag.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "sac_slice"
lef = "build/sac_slice/sac_slice.lef"
gds = "build/sac_slice/final.gds"
lib = { slow = "build/sac_slice/sac_slice_SS.lib", typical = "build/sac_slice/sac_slice_TT.lib", fast = "build/sac_slice/sac_slice_FF.lib" }

# The grid is fed at the bumps, 50 um apart on each rail, less the one in the keep-out.
[power]
# bump sources: written by flow/bump_sources.py from the power stage's bump list
# end of bump sources

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches, open while the clock is low, where a chain changes clock or enters a slice, so the next flip-flop captures the bit half a cycle later"

[[allow]]
what = "constant_output"
names = ["axi_arlen*", "axi_arsize*", "axi_arburst*", "axi_awlen*", "axi_awsize*", "axi_awburst*", "axi_wstrb*"]
reason = "every AXI burst is two full 256-bit INCR beats, so the burst attributes and write strobes are fixed"

[[timing.port]]
name = ["scan_*"]
modes = ["func", "mbist", "jtag"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["rst_n", "presetn"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
