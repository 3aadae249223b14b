# tap and core crossings
# The tap keeps tck in the scan modes, and its crossings stay synchronized as in functional use.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# tap reset
# trst_n clears the tap asynchronously, is bounded by a wire budget and has no hold relation.
set_input_delay {*}$tap_clock 0 [get_ports trst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
