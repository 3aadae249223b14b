# the functional mode with the core clock left out, so its registers and SRAMs have no clock
create_clock -name pclk -period 5000 [get_ports pclk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
