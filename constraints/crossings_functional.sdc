# apb and core crossings
# Register handshakes between pclk and clk pass through two-stage synchronizers, so only the wire
# to the first stage is bounded, and hold across the crossing means nothing.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# tap and core crossings
# The bist start level is synchronized into clk. The bist status reaches tck through a
# synchronized done level while its other fields stand still, so it is bounded the same way.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# asynchronous resets
# rst_n and presetn feed only their reset synchronizers, and trst_n clears the tap directly.
# Each starts on the clock of its domain, is bounded by a wire budget and has no hold relation.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$apb_clock 0 [get_ports presetn]
set_input_delay {*}$tap_clock 0 [get_ports trst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn trst_n}]
set_false_path -hold -from [get_ports {rst_n presetn trst_n}]
