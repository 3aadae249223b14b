set constraints [file dirname [file normalize [info script]]]
source $constraints/slice_clocks_scan.sdc

# scan mode on the tester
set_case_analysis 1 [get_ports scan_mode]
# capture, so the functional paths are timed at the tester clock
set_case_analysis 0 [get_ports scan_en]

source $constraints/derates.sdc
source $constraints/srams_slice.sdc
set output_load 40
source $constraints/electrical.sdc

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

source $constraints/slice_ports_scan_modes.sdc
