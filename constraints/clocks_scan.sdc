# tester clock
# The pclk domain runs on clk through the clock mux in both scan modes, so pclk is not created.
create_clock -name clk -period 10000 [get_ports clk]

# the tap stays on its own clock, outside the chains
create_clock -name tck -period 20000 [get_ports tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
