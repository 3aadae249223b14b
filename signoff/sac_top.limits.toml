kind = "block"
kit = "asap7"
cells = 36000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist", "jtag"]
period_ns = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 10.0

[[timing.clock]]
name = ["pclk"]
modes = ["func", "mbist", "jtag"]
period_ns = 5.0

[[timing.clock]]
name = ["tck"]
modes = ["func", "mbist", "jtag"]
period_ns = 20.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["lkp_*", "db_*"]
modes = ["func", "mbist", "jtag"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["ctx_*"]
modes = ["func", "mbist", "jtag"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["axi_*"]
modes = ["func", "mbist", "jtag"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "mbist", "jtag"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["jtag_*"]
modes = ["func", "mbist", "jtag"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_*", "lkp_*", "db_*", "ctx_*", "axi_*", "apb_*", "jtag_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 1.8

[power]
mode = "mbist"
workload = "test=mbist"
macro_mw = { fakeram_256x64 = 3.0, fakeram7_64x256 = 4.0 }

[[goal]]
figure = "bench_lookup_mpps"
min = 595

[[goal]]
figure = "bench_hit_latency_cycles"
max = 12

[[goal]]
figure = "die_area_um2"
max = 92000
