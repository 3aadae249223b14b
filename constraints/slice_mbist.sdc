set constraints [file dirname [file normalize [info script]]]
source $constraints/slice_clocks_functional.sdc

# scan off in functional use
set_case_analysis 0 [get_ports scan_mode]
# shift off, so only the functional arm of each scan flip-flop is timed
set_case_analysis 0 [get_ports scan_en]
# the collars own the macros while the march runs
set_case_analysis 1 [get_ports bist_active]

source $constraints/derates.sdc
source $constraints/srams_slice.sdc
set output_load 40
source $constraints/electrical.sdc

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

source $constraints/slice_ports.sdc
source $constraints/slice_ports_scan_functional.sdc
