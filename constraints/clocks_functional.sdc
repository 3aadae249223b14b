# core, apb and tap clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
create_clock -name tck -period 20000 [get_ports tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
