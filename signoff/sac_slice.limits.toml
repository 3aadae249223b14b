kind = "block"
kit = "asap7"
cells = 48000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 10.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 0.6

[power]
mode = "mbist"
workload = "test=mbist"
macro_mw = { fakeram_256x128 = 5.0, fakeram7_64x28 = 1.0 }

[[goal]]
figure = "die_area_um2"
max = 12250
