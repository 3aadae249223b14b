include = "signoff/sac_top.limits.toml"
design = "designs/sac_top.json"
patience = 3.0

# the layout that is judged: final, or a placed stage for an early read (-D stage=...)
[vars]
stage = "final"

[files]
synth = "build/sac_top/synth.v"
def = "build/sac_top/$stage.def"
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

# The grid is fed under the bumps, 50 um apart on each rail, less the one in the keep-out. Each
# bump's 10 um pad feeds both M9 straps of its rail under it, every 2 um.
[power]
# bump sources: written by flow/bump_sources.py from the power stage's bump list
sources.VDD = [["M9", 46.500, 8.500], ["M9", 46.500, 10.500], ["M9", 46.500, 12.500], ["M9", 46.500, 14.500], ["M9", 46.500, 16.500], ["M9", 53.500, 8.500], ["M9", 53.500, 10.500], ["M9", 53.500, 12.500], ["M9", 53.500, 14.500], ["M9", 53.500, 16.500], ["M9", 46.500, 58.500], ["M9", 46.500, 60.500], ["M9", 46.500, 62.500], ["M9", 46.500, 64.500], ["M9", 46.500, 66.500], ["M9", 53.500, 58.500], ["M9", 53.500, 60.500], ["M9", 53.500, 62.500], ["M9", 53.500, 64.500], ["M9", 53.500, 66.500], ["M9", 46.500, 108.500], ["M9", 46.500, 110.500], ["M9", 46.500, 112.500], ["M9", 46.500, 114.500], ["M9", 46.500, 116.500], ["M9", 53.500, 108.500], ["M9", 53.500, 110.500], ["M9", 53.500, 112.500], ["M9", 53.500, 114.500], ["M9", 53.500, 116.500], ["M9", 46.500, 158.500], ["M9", 46.500, 160.500], ["M9", 46.500, 162.500], ["M9", 46.500, 164.500], ["M9", 46.500, 166.500], ["M9", 53.500, 158.500], ["M9", 53.500, 160.500], ["M9", 53.500, 162.500], ["M9", 53.500, 164.500], ["M9", 53.500, 166.500], ["M9", 46.500, 208.500], ["M9", 46.500, 210.500], ["M9", 46.500, 212.500], ["M9", 46.500, 214.500], ["M9", 46.500, 216.500], ["M9", 53.500, 208.500], ["M9", 53.500, 210.500], ["M9", 53.500, 212.500], ["M9", 53.500, 214.500], ["M9", 53.500, 216.500], ["M9", 96.500, 58.500], ["M9", 96.500, 60.500], ["M9", 96.500, 62.500], ["M9", 96.500, 64.500], ["M9", 96.500, 66.500], ["M9", 103.500, 58.500], ["M9", 103.500, 60.500], ["M9", 103.500, 62.500], ["M9", 103.500, 64.500], ["M9", 103.500, 66.500], ["M9", 96.500, 108.500], ["M9", 96.500, 110.500], ["M9", 96.500, 112.500], ["M9", 96.500, 114.500], ["M9", 96.500, 116.500], ["M9", 103.500, 108.500], ["M9", 103.500, 110.500], ["M9", 103.500, 112.500], ["M9", 103.500, 114.500], ["M9", 103.500, 116.500], ["M9", 96.500, 158.500], ["M9", 96.500, 160.500], ["M9", 96.500, 162.500], ["M9", 96.500, 164.500], ["M9", 96.500, 166.500], ["M9", 103.500, 158.500], ["M9", 103.500, 160.500], ["M9", 103.500, 162.500], ["M9", 103.500, 164.500], ["M9", 103.500, 166.500], ["M9", 96.500, 208.500], ["M9", 96.500, 210.500], ["M9", 96.500, 212.500], ["M9", 96.500, 214.500], ["M9", 96.500, 216.500], ["M9", 103.500, 208.500], ["M9", 103.500, 210.500], ["M9", 103.500, 212.500], ["M9", 103.500, 214.500], ["M9", 103.500, 216.500], ["M9", 146.500, 8.500], ["M9", 146.500, 10.500], ["M9", 146.500, 12.500], ["M9", 146.500, 14.500], ["M9", 146.500, 16.500], ["M9", 153.500, 8.500], ["M9", 153.500, 10.500], ["M9", 153.500, 12.500], ["M9", 153.500, 14.500], ["M9", 153.500, 16.500], ["M9", 146.500, 58.500], ["M9", 146.500, 60.500], ["M9", 146.500, 62.500], ["M9", 146.500, 64.500], ["M9", 146.500, 66.500], ["M9", 153.500, 58.500], ["M9", 153.500, 60.500], ["M9", 153.500, 62.500], ["M9", 153.500, 64.500], ["M9", 153.500, 66.500], ["M9", 146.500, 108.500], ["M9", 146.500, 110.500], ["M9", 146.500, 112.500], ["M9", 146.500, 114.500], ["M9", 146.500, 116.500], ["M9", 153.500, 108.500], ["M9", 153.500, 110.500], ["M9", 153.500, 112.500], ["M9", 153.500, 114.500], ["M9", 153.500, 116.500], ["M9", 146.500, 158.500], ["M9", 146.500, 160.500], ["M9", 146.500, 162.500], ["M9", 146.500, 164.500], ["M9", 146.500, 166.500], ["M9", 153.500, 158.500], ["M9", 153.500, 160.500], ["M9", 153.500, 162.500], ["M9", 153.500, 164.500], ["M9", 153.500, 166.500], ["M9", 146.500, 208.500], ["M9", 146.500, 210.500], ["M9", 146.500, 212.500], ["M9", 146.500, 214.500], ["M9", 146.500, 216.500], ["M9", 153.500, 208.500], ["M9", 153.500, 210.500], ["M9", 153.500, 212.500], ["M9", 153.500, 214.500], ["M9", 153.500, 216.500], ["M9", 196.500, 8.500], ["M9", 196.500, 10.500], ["M9", 196.500, 12.500], ["M9", 196.500, 14.500], ["M9", 196.500, 16.500], ["M9", 203.500, 8.500], ["M9", 203.500, 10.500], ["M9", 203.500, 12.500], ["M9", 203.500, 14.500], ["M9", 203.500, 16.500], ["M9", 196.500, 58.500], ["M9", 196.500, 60.500], ["M9", 196.500, 62.500], ["M9", 196.500, 64.500], ["M9", 196.500, 66.500], ["M9", 203.500, 58.500], ["M9", 203.500, 60.500], ["M9", 203.500, 62.500], ["M9", 203.500, 64.500], ["M9", 203.500, 66.500], ["M9", 196.500, 108.500], ["M9", 196.500, 110.500], ["M9", 196.500, 112.500], ["M9", 196.500, 114.500], ["M9", 196.500, 116.500], ["M9", 203.500, 108.500], ["M9", 203.500, 110.500], ["M9", 203.500, 112.500], ["M9", 203.500, 114.500], ["M9", 203.500, 116.500], ["M9", 196.500, 158.500], ["M9", 196.500, 160.500], ["M9", 196.500, 162.500], ["M9", 196.500, 164.500], ["M9", 196.500, 166.500], ["M9", 203.500, 158.500], ["M9", 203.500, 160.500], ["M9", 203.500, 162.500], ["M9", 203.500, 164.500], ["M9", 203.500, 166.500], ["M9", 196.500, 208.500], ["M9", 196.500, 210.500], ["M9", 196.500, 212.500], ["M9", 196.500, 214.500], ["M9", 196.500, 216.500], ["M9", 203.500, 208.500], ["M9", 203.500, 210.500], ["M9", 203.500, 212.500], ["M9", 203.500, 214.500], ["M9", 203.500, 216.500], ["M9", 246.500, 8.500], ["M9", 246.500, 10.500], ["M9", 246.500, 12.500], ["M9", 246.500, 14.500], ["M9", 246.500, 16.500], ["M9", 253.500, 8.500], ["M9", 253.500, 10.500], ["M9", 253.500, 12.500], ["M9", 253.500, 14.500], ["M9", 253.500, 16.500], ["M9", 246.500, 58.500], ["M9", 246.500, 60.500], ["M9", 246.500, 62.500], ["M9", 246.500, 64.500], ["M9", 246.500, 66.500], ["M9", 253.500, 58.500], ["M9", 253.500, 60.500], ["M9", 253.500, 62.500], ["M9", 253.500, 64.500], ["M9", 253.500, 66.500], ["M9", 246.500, 108.500], ["M9", 246.500, 110.500], ["M9", 246.500, 112.500], ["M9", 246.500, 114.500], ["M9", 246.500, 116.500], ["M9", 253.500, 108.500], ["M9", 253.500, 110.500], ["M9", 253.500, 112.500], ["M9", 253.500, 114.500], ["M9", 253.500, 116.500], ["M9", 246.500, 158.500], ["M9", 246.500, 160.500], ["M9", 246.500, 162.500], ["M9", 246.500, 164.500], ["M9", 246.500, 166.500], ["M9", 253.500, 158.500], ["M9", 253.500, 160.500], ["M9", 253.500, 162.500], ["M9", 253.500, 164.500], ["M9", 253.500, 166.500], ["M9", 246.500, 208.500], ["M9", 246.500, 210.500], ["M9", 246.500, 212.500], ["M9", 246.500, 214.500], ["M9", 246.500, 216.500], ["M9", 253.500, 208.500], ["M9", 253.500, 210.500], ["M9", 253.500, 212.500], ["M9", 253.500, 214.500], ["M9", 253.500, 216.500], ["M9", 296.500, 8.500], ["M9", 296.500, 10.500], ["M9", 296.500, 12.500], ["M9", 296.500, 14.500], ["M9", 296.500, 16.500], ["M9", 303.500, 8.500], ["M9", 303.500, 10.500], ["M9", 303.500, 12.500], ["M9", 303.500, 14.500], ["M9", 303.500, 16.500], ["M9", 296.500, 58.500], ["M9", 296.500, 60.500], ["M9", 296.500, 62.500], ["M9", 296.500, 64.500], ["M9", 296.500, 66.500], ["M9", 303.500, 58.500], ["M9", 303.500, 60.500], ["M9", 303.500, 62.500], ["M9", 303.500, 64.500], ["M9", 303.500, 66.500], ["M9", 296.500, 108.500], ["M9", 296.500, 110.500], ["M9", 296.500, 112.500], ["M9", 296.500, 114.500], ["M9", 296.500, 116.500], ["M9", 303.500, 108.500], ["M9", 303.500, 110.500], ["M9", 303.500, 112.500], ["M9", 303.500, 114.500], ["M9", 303.500, 116.500], ["M9", 296.500, 158.500], ["M9", 296.500, 160.500], ["M9", 296.500, 162.500], ["M9", 296.500, 164.500], ["M9", 296.500, 166.500], ["M9", 303.500, 158.500], ["M9", 303.500, 160.500], ["M9", 303.500, 162.500], ["M9", 303.500, 164.500], ["M9", 303.500, 166.500], ["M9", 296.500, 208.500], ["M9", 296.500, 210.500], ["M9", 296.500, 212.500], ["M9", 296.500, 214.500], ["M9", 296.500, 216.500], ["M9", 303.500, 208.500], ["M9", 303.500, 210.500], ["M9", 303.500, 212.500], ["M9", 303.500, 214.500], ["M9", 303.500, 216.500], ["M9", 346.500, 8.500], ["M9", 346.500, 10.500], ["M9", 346.500, 12.500], ["M9", 346.500, 14.500], ["M9", 346.500, 16.500], ["M9", 353.500, 8.500], ["M9", 353.500, 10.500], ["M9", 353.500, 12.500], ["M9", 353.500, 14.500], ["M9", 353.500, 16.500], ["M9", 346.500, 58.500], ["M9", 346.500, 60.500], ["M9", 346.500, 62.500], ["M9", 346.500, 64.500], ["M9", 346.500, 66.500], ["M9", 353.500, 58.500], ["M9", 353.500, 60.500], ["M9", 353.500, 62.500], ["M9", 353.500, 64.500], ["M9", 353.500, 66.500], ["M9", 346.500, 108.500], ["M9", 346.500, 110.500], ["M9", 346.500, 112.500], ["M9", 346.500, 114.500], ["M9", 346.500, 116.500], ["M9", 353.500, 108.500], ["M9", 353.500, 110.500], ["M9", 353.500, 112.500], ["M9", 353.500, 114.500], ["M9", 353.500, 116.500], ["M9", 346.500, 158.500], ["M9", 346.500, 160.500], ["M9", 346.500, 162.500], ["M9", 346.500, 164.500], ["M9", 346.500, 166.500], ["M9", 353.500, 158.500], ["M9", 353.500, 160.500], ["M9", 353.500, 162.500], ["M9", 353.500, 164.500], ["M9", 353.500, 166.500], ["M9", 346.500, 208.500], ["M9", 346.500, 210.500], ["M9", 346.500, 212.500], ["M9", 346.500, 214.500], ["M9", 346.500, 216.500], ["M9", 353.500, 208.500], ["M9", 353.500, 210.500], ["M9", 353.500, 212.500], ["M9", 353.500, 214.500], ["M9", 353.500, 216.500]]
sources.VSS = [["M9", 21.500, 14.750], ["M9", 21.500, 16.750], ["M9", 21.500, 18.750], ["M9", 21.500, 20.750], ["M9", 21.500, 22.750], ["M9", 28.500, 14.750], ["M9", 28.500, 16.750], ["M9", 28.500, 18.750], ["M9", 28.500, 20.750], ["M9", 28.500, 22.750], ["M9", 21.500, 64.750], ["M9", 21.500, 66.750], ["M9", 21.500, 68.750], ["M9", 21.500, 70.750], ["M9", 21.500, 72.750], ["M9", 28.500, 64.750], ["M9", 28.500, 66.750], ["M9", 28.500, 68.750], ["M9", 28.500, 70.750], ["M9", 28.500, 72.750], ["M9", 21.500, 114.750], ["M9", 21.500, 116.750], ["M9", 21.500, 118.750], ["M9", 21.500, 120.750], ["M9", 21.500, 122.750], ["M9", 28.500, 114.750], ["M9", 28.500, 116.750], ["M9", 28.500, 118.750], ["M9", 28.500, 120.750], ["M9", 28.500, 122.750], ["M9", 21.500, 164.750], ["M9", 21.500, 166.750], ["M9", 21.500, 168.750], ["M9", 21.500, 170.750], ["M9", 21.500, 172.750], ["M9", 28.500, 164.750], ["M9", 28.500, 166.750], ["M9", 28.500, 168.750], ["M9", 28.500, 170.750], ["M9", 28.500, 172.750], ["M9", 21.500, 214.750], ["M9", 21.500, 216.750], ["M9", 21.500, 218.750], ["M9", 21.500, 220.750], ["M9", 21.500, 222.750], ["M9", 28.500, 214.750], ["M9", 28.500, 216.750], ["M9", 28.500, 218.750], ["M9", 28.500, 220.750], ["M9", 28.500, 222.750], ["M9", 71.500, 14.750], ["M9", 71.500, 16.750], ["M9", 71.500, 18.750], ["M9", 71.500, 20.750], ["M9", 71.500, 22.750], ["M9", 78.500, 14.750], ["M9", 78.500, 16.750], ["M9", 78.500, 18.750], ["M9", 78.500, 20.750], ["M9", 78.500, 22.750], ["M9", 71.500, 64.750], ["M9", 71.500, 66.750], ["M9", 71.500, 68.750], ["M9", 71.500, 70.750], ["M9", 71.500, 72.750], ["M9", 78.500, 64.750], ["M9", 78.500, 66.750], ["M9", 78.500, 68.750], ["M9", 78.500, 70.750], ["M9", 78.500, 72.750], ["M9", 71.500, 114.750], ["M9", 71.500, 116.750], ["M9", 71.500, 118.750], ["M9", 71.500, 120.750], ["M9", 71.500, 122.750], ["M9", 78.500, 114.750], ["M9", 78.500, 116.750], ["M9", 78.500, 118.750], ["M9", 78.500, 120.750], ["M9", 78.500, 122.750], ["M9", 71.500, 164.750], ["M9", 71.500, 166.750], ["M9", 71.500, 168.750], ["M9", 71.500, 170.750], ["M9", 71.500, 172.750], ["M9", 78.500, 164.750], ["M9", 78.500, 166.750], ["M9", 78.500, 168.750], ["M9", 78.500, 170.750], ["M9", 78.500, 172.750], ["M9", 71.500, 214.750], ["M9", 71.500, 216.750], ["M9", 71.500, 218.750], ["M9", 71.500, 220.750], ["M9", 71.500, 222.750], ["M9", 78.500, 214.750], ["M9", 78.500, 216.750], ["M9", 78.500, 218.750], ["M9", 78.500, 220.750], ["M9", 78.500, 222.750], ["M9", 121.500, 14.750], ["M9", 121.500, 16.750], ["M9", 121.500, 18.750], ["M9", 121.500, 20.750], ["M9", 121.500, 22.750], ["M9", 128.500, 14.750], ["M9", 128.500, 16.750], ["M9", 128.500, 18.750], ["M9", 128.500, 20.750], ["M9", 128.500, 22.750], ["M9", 121.500, 64.750], ["M9", 121.500, 66.750], ["M9", 121.500, 68.750], ["M9", 121.500, 70.750], ["M9", 121.500, 72.750], ["M9", 128.500, 64.750], ["M9", 128.500, 66.750], ["M9", 128.500, 68.750], ["M9", 128.500, 70.750], ["M9", 128.500, 72.750], ["M9", 121.500, 114.750], ["M9", 121.500, 116.750], ["M9", 121.500, 118.750], ["M9", 121.500, 120.750], ["M9", 121.500, 122.750], ["M9", 128.500, 114.750], ["M9", 128.500, 116.750], ["M9", 128.500, 118.750], ["M9", 128.500, 120.750], ["M9", 128.500, 122.750], ["M9", 121.500, 164.750], ["M9", 121.500, 166.750], ["M9", 121.500, 168.750], ["M9", 121.500, 170.750], ["M9", 121.500, 172.750], ["M9", 128.500, 164.750], ["M9", 128.500, 166.750], ["M9", 128.500, 168.750], ["M9", 128.500, 170.750], ["M9", 128.500, 172.750], ["M9", 121.500, 214.750], ["M9", 121.500, 216.750], ["M9", 121.500, 218.750], ["M9", 121.500, 220.750], ["M9", 121.500, 222.750], ["M9", 128.500, 214.750], ["M9", 128.500, 216.750], ["M9", 128.500, 218.750], ["M9", 128.500, 220.750], ["M9", 128.500, 222.750], ["M9", 171.500, 14.750], ["M9", 171.500, 16.750], ["M9", 171.500, 18.750], ["M9", 171.500, 20.750], ["M9", 171.500, 22.750], ["M9", 178.500, 14.750], ["M9", 178.500, 16.750], ["M9", 178.500, 18.750], ["M9", 178.500, 20.750], ["M9", 178.500, 22.750], ["M9", 171.500, 64.750], ["M9", 171.500, 66.750], ["M9", 171.500, 68.750], ["M9", 171.500, 70.750], ["M9", 171.500, 72.750], ["M9", 178.500, 64.750], ["M9", 178.500, 66.750], ["M9", 178.500, 68.750], ["M9", 178.500, 70.750], ["M9", 178.500, 72.750], ["M9", 171.500, 114.750], ["M9", 171.500, 116.750], ["M9", 171.500, 118.750], ["M9", 171.500, 120.750], ["M9", 171.500, 122.750], ["M9", 178.500, 114.750], ["M9", 178.500, 116.750], ["M9", 178.500, 118.750], ["M9", 178.500, 120.750], ["M9", 178.500, 122.750], ["M9", 171.500, 164.750], ["M9", 171.500, 166.750], ["M9", 171.500, 168.750], ["M9", 171.500, 170.750], ["M9", 171.500, 172.750], ["M9", 178.500, 164.750], ["M9", 178.500, 166.750], ["M9", 178.500, 168.750], ["M9", 178.500, 170.750], ["M9", 178.500, 172.750], ["M9", 171.500, 214.750], ["M9", 171.500, 216.750], ["M9", 171.500, 218.750], ["M9", 171.500, 220.750], ["M9", 171.500, 222.750], ["M9", 178.500, 214.750], ["M9", 178.500, 216.750], ["M9", 178.500, 218.750], ["M9", 178.500, 220.750], ["M9", 178.500, 222.750], ["M9", 221.500, 14.750], ["M9", 221.500, 16.750], ["M9", 221.500, 18.750], ["M9", 221.500, 20.750], ["M9", 221.500, 22.750], ["M9", 228.500, 14.750], ["M9", 228.500, 16.750], ["M9", 228.500, 18.750], ["M9", 228.500, 20.750], ["M9", 228.500, 22.750], ["M9", 221.500, 64.750], ["M9", 221.500, 66.750], ["M9", 221.500, 68.750], ["M9", 221.500, 70.750], ["M9", 221.500, 72.750], ["M9", 228.500, 64.750], ["M9", 228.500, 66.750], ["M9", 228.500, 68.750], ["M9", 228.500, 70.750], ["M9", 228.500, 72.750], ["M9", 221.500, 114.750], ["M9", 221.500, 116.750], ["M9", 221.500, 118.750], ["M9", 221.500, 120.750], ["M9", 221.500, 122.750], ["M9", 228.500, 114.750], ["M9", 228.500, 116.750], ["M9", 228.500, 118.750], ["M9", 228.500, 120.750], ["M9", 228.500, 122.750], ["M9", 221.500, 164.750], ["M9", 221.500, 166.750], ["M9", 221.500, 168.750], ["M9", 221.500, 170.750], ["M9", 221.500, 172.750], ["M9", 228.500, 164.750], ["M9", 228.500, 166.750], ["M9", 228.500, 168.750], ["M9", 228.500, 170.750], ["M9", 228.500, 172.750], ["M9", 221.500, 214.750], ["M9", 221.500, 216.750], ["M9", 221.500, 218.750], ["M9", 221.500, 220.750], ["M9", 221.500, 222.750], ["M9", 228.500, 214.750], ["M9", 228.500, 216.750], ["M9", 228.500, 218.750], ["M9", 228.500, 220.750], ["M9", 228.500, 222.750], ["M9", 271.500, 14.750], ["M9", 271.500, 16.750], ["M9", 271.500, 18.750], ["M9", 271.500, 20.750], ["M9", 271.500, 22.750], ["M9", 278.500, 14.750], ["M9", 278.500, 16.750], ["M9", 278.500, 18.750], ["M9", 278.500, 20.750], ["M9", 278.500, 22.750], ["M9", 271.500, 64.750], ["M9", 271.500, 66.750], ["M9", 271.500, 68.750], ["M9", 271.500, 70.750], ["M9", 271.500, 72.750], ["M9", 278.500, 64.750], ["M9", 278.500, 66.750], ["M9", 278.500, 68.750], ["M9", 278.500, 70.750], ["M9", 278.500, 72.750], ["M9", 271.500, 114.750], ["M9", 271.500, 116.750], ["M9", 271.500, 118.750], ["M9", 271.500, 120.750], ["M9", 271.500, 122.750], ["M9", 278.500, 114.750], ["M9", 278.500, 116.750], ["M9", 278.500, 118.750], ["M9", 278.500, 120.750], ["M9", 278.500, 122.750], ["M9", 271.500, 164.750], ["M9", 271.500, 166.750], ["M9", 271.500, 168.750], ["M9", 271.500, 170.750], ["M9", 271.500, 172.750], ["M9", 278.500, 164.750], ["M9", 278.500, 166.750], ["M9", 278.500, 168.750], ["M9", 278.500, 170.750], ["M9", 278.500, 172.750], ["M9", 271.500, 214.750], ["M9", 271.500, 216.750], ["M9", 271.500, 218.750], ["M9", 271.500, 220.750], ["M9", 271.500, 222.750], ["M9", 278.500, 214.750], ["M9", 278.500, 216.750], ["M9", 278.500, 218.750], ["M9", 278.500, 220.750], ["M9", 278.500, 222.750], ["M9", 321.500, 14.750], ["M9", 321.500, 16.750], ["M9", 321.500, 18.750], ["M9", 321.500, 20.750], ["M9", 321.500, 22.750], ["M9", 328.500, 14.750], ["M9", 328.500, 16.750], ["M9", 328.500, 18.750], ["M9", 328.500, 20.750], ["M9", 328.500, 22.750], ["M9", 321.500, 64.750], ["M9", 321.500, 66.750], ["M9", 321.500, 68.750], ["M9", 321.500, 70.750], ["M9", 321.500, 72.750], ["M9", 328.500, 64.750], ["M9", 328.500, 66.750], ["M9", 328.500, 68.750], ["M9", 328.500, 70.750], ["M9", 328.500, 72.750], ["M9", 321.500, 114.750], ["M9", 321.500, 116.750], ["M9", 321.500, 118.750], ["M9", 321.500, 120.750], ["M9", 321.500, 122.750], ["M9", 328.500, 114.750], ["M9", 328.500, 116.750], ["M9", 328.500, 118.750], ["M9", 328.500, 120.750], ["M9", 328.500, 122.750], ["M9", 321.500, 164.750], ["M9", 321.500, 166.750], ["M9", 321.500, 168.750], ["M9", 321.500, 170.750], ["M9", 321.500, 172.750], ["M9", 328.500, 164.750], ["M9", 328.500, 166.750], ["M9", 328.500, 168.750], ["M9", 328.500, 170.750], ["M9", 328.500, 172.750], ["M9", 321.500, 214.750], ["M9", 321.500, 216.750], ["M9", 321.500, 218.750], ["M9", 321.500, 220.750], ["M9", 321.500, 222.750], ["M9", 328.500, 214.750], ["M9", 328.500, 216.750], ["M9", 328.500, 218.750], ["M9", 328.500, 220.750], ["M9", 328.500, 222.750]]
# end of bump sources

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the slices' scan inputs are rewired to the top's chains through lockup latches"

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
reason = "each reset is asserted and released through a two-flop synchronizer of its own clock: rst rises at the second clk edge that samples rst_n low and falls at the second that samples it high, and the pclk-domain reset follows presetn in the same way"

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
reason = "the APB request is held in pclk registers, which have no reset and load only with a new request, until the clk side has taken it, which it does only after the request toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata_c", "u_regs.ack_err_c"]
reason = "read data and error are held in clk registers, which have no reset and load only when the clk side acts on a request, until the pclk side has taken them after the acknowledge toggle has passed its synchronizer, across a clk reset as well"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_q", "u_mbist.fail_macro_q", "u_mbist.fail_addr_q"]
reason = "the BIST result is held in clk registers from before done rises, and the TAP captures it only after done has passed its synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "TRST is asynchronous by IEEE 1149.1 and resets the TAP directly; jtag_tms is held high, or tck stopped, while trst_n rises, so that the TAP stays in Test-Logic-Reset whichever tck edge first sees the release"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
reason = "scan path, active only while scan_en is high in shift, where pclk is clk through the clock mux"
