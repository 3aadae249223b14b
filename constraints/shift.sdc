set constraints [file dirname [file normalize [info script]]]
source $constraints/clocks_scan.sdc

# scan mode on the tester, with the pclk domain on clk
set_case_analysis 1 [get_ports scan_mode]
# Shift leaves scan_en free, so that its tree is timed from the port into every SE pin with
# the tester's budget, which changes it between the last shift edge and the capture edge. The
# functional arms are timed too, at the tester clock.

source $constraints/derates.sdc
source $constraints/srams_top.sdc
source $constraints/electrical.sdc

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set tap_clock [at_mean_arrival tck]

source $constraints/ports_scan_modes.sdc
source $constraints/crossings_scan.sdc
