set constraints [file dirname [file normalize [info script]]]
source $constraints/clocks_functional.sdc

# scan off while the march runs
set_case_analysis 0 [get_ports scan_mode]
# shift off, so only the functional arm of each scan flip-flop is timed
set_case_analysis 0 [get_ports scan_en]
# The bist select is a register of the controller, not a port, so it cannot be held here. This
# mode differs from func in use only, with the collars driving all 26 macros at once.

source $constraints/derates.sdc
source $constraints/srams_top.sdc
source $constraints/electrical.sdc

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]
set tap_clock [at_mean_arrival tck]

source $constraints/ports_lookup.sdc
source $constraints/ports_context.sdc
source $constraints/ports_axi.sdc
source $constraints/ports_apb.sdc
source $constraints/ports_tap.sdc
source $constraints/ports_scan_functional.sdc
source $constraints/crossings_functional.sdc
