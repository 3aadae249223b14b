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
sources.VDD = [["M9", 50.000, 12.500], ["M9", 50.000, 62.500], ["M9", 50.000, 112.500], ["M9", 50.000, 162.500], ["M9", 50.000, 212.500], ["M9", 50.000, 262.500], ["M9", 100.000, 62.500], ["M9", 100.000, 112.500], ["M9", 100.000, 162.500], ["M9", 100.000, 212.500], ["M9", 100.000, 262.500], ["M9", 150.000, 12.500], ["M9", 150.000, 62.500], ["M9", 150.000, 112.500], ["M9", 150.000, 162.500], ["M9", 150.000, 212.500], ["M9", 150.000, 262.500], ["M9", 200.000, 12.500], ["M9", 200.000, 62.500], ["M9", 200.000, 112.500], ["M9", 200.000, 162.500], ["M9", 200.000, 212.500], ["M9", 200.000, 262.500], ["M9", 250.000, 12.500], ["M9", 250.000, 62.500], ["M9", 250.000, 112.500], ["M9", 250.000, 162.500], ["M9", 250.000, 212.500], ["M9", 250.000, 262.500], ["M9", 300.000, 12.500], ["M9", 300.000, 62.500], ["M9", 300.000, 112.500], ["M9", 300.000, 162.500], ["M9", 300.000, 212.500], ["M9", 300.000, 262.500], ["M9", 350.000, 12.500], ["M9", 350.000, 62.500], ["M9", 350.000, 112.500], ["M9", 350.000, 162.500], ["M9", 350.000, 212.500], ["M9", 350.000, 262.500], ["M9", 400.000, 12.500], ["M9", 400.000, 62.500], ["M9", 400.000, 112.500], ["M9", 400.000, 162.500], ["M9", 400.000, 212.500], ["M9", 400.000, 262.500]]
sources.VSS = [["M9", 25.000, 18.750], ["M9", 25.000, 68.750], ["M9", 25.000, 118.750], ["M9", 25.000, 168.750], ["M9", 25.000, 218.750], ["M9", 25.000, 268.750], ["M9", 75.000, 18.750], ["M9", 75.000, 68.750], ["M9", 75.000, 118.750], ["M9", 75.000, 168.750], ["M9", 75.000, 218.750], ["M9", 75.000, 268.750], ["M9", 125.000, 18.750], ["M9", 125.000, 68.750], ["M9", 125.000, 118.750], ["M9", 125.000, 168.750], ["M9", 125.000, 218.750], ["M9", 125.000, 268.750], ["M9", 175.000, 18.750], ["M9", 175.000, 68.750], ["M9", 175.000, 118.750], ["M9", 175.000, 168.750], ["M9", 175.000, 218.750], ["M9", 175.000, 268.750], ["M9", 225.000, 18.750], ["M9", 225.000, 68.750], ["M9", 225.000, 118.750], ["M9", 225.000, 168.750], ["M9", 225.000, 218.750], ["M9", 225.000, 268.750], ["M9", 275.000, 18.750], ["M9", 275.000, 68.750], ["M9", 275.000, 118.750], ["M9", 275.000, 168.750], ["M9", 275.000, 218.750], ["M9", 275.000, 268.750], ["M9", 325.000, 18.750], ["M9", 325.000, 68.750], ["M9", 325.000, 118.750], ["M9", 325.000, 168.750], ["M9", 325.000, 218.750], ["M9", 325.000, 268.750], ["M9", 375.000, 18.750], ["M9", 375.000, 68.750], ["M9", 375.000, 118.750], ["M9", 375.000, 168.750], ["M9", 375.000, 218.750], ["M9", 375.000, 268.750]]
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
names = ["axi_arid[5]", "axi_awid[4]", "axi_awid[5]"]
reason = "a read ID is a fill slot (0 to 31) with bit 5 at 0, and a write ID puts 10 above the slice and write-back entry, so these bits never change"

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

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
to = ["u_rst_sync_clk.stage_first", "u_rst_sync_pclk.stage_first"]
modes = ["func", "mbist", "jtag"]
reason = "each reset asserts at once and is released through a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "in scan mode the reset synchronizers are bypassed and the tester drives both resets directly, with the clocks stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_p", "u_regs.ack_c", "u_regs.irq_c", "u_regs.status_c", "u_regs.clk_reset_ack_p", "u_regs.clk_reset_hold", "u_rst_sync_pclk.stage_second", "u_tap.start_level", "u_mbist.active_q", "u_mbist.done_q"]
gated_by = ["u_tap.state", "u_regs.u_sync_clk_reset.stage_second"]
reason = "single-bit toggles and levels between clk, pclk and tck, each through a two-flop synchronizer; the TAP's status synchronizer is cleared in Test-Logic-Reset, and the APB side's while the core clock domain is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.req_index", "u_regs.req_write", "u_regs.req_wdata"]
reason = "the APB request is held in pclk registers until the clk side has taken it, which it does only after the request toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata_c", "u_regs.ack_err_c"]
reason = "read data and error are held in clk registers until the pclk side has taken them, after the acknowledge toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_q", "u_mbist.fail_macro_q", "u_mbist.fail_addr_q"]
reason = "the BIST result is held in clk registers from before done rises, and the TAP captures it only after done has passed its synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "TRST is asynchronous by IEEE 1149.1 and resets the TAP directly; the tester releases it with tck stopped"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
reason = "scan path, active only while scan_en is high in shift, where pclk is clk through the clock mux"
