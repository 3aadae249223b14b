source [file join [file dirname [file normalize [info script]]] load.tcl]

# ECO on the routed database, one corner a session
# Sign-off times each corner alone. With both corners loaded, the port budgets' reference
# register (the one nearest the mean clock arrival) is a choice between the corners, and the
# top's AXI read inputs read 7.2 ps of hold slack at SS where SS alone read -2.4 (run 09). So
# each corner gets a session of its own here: extraction as in the final stage, then hold and
# setup repair with incremental routing and extraction, which takes back a round that makes
# things worse, and a count of the router's markers that are left.
set corner $env(CORNER)
set from $env(ECO_FROM)
set stage 8_eco_$corner

open_stage $from $corner
set ::clock_tree_built 1
read_constraints $sdc
free_scan_enable
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set rules [list -ext_model_file $platform/rcx_patterns.rules]
extract_parasitics -for_timing {*}$rules
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end

repair_routed_timing -hold_margin $eco_hold_margin -extract_args $rules

extract_parasitics -for_timing {*}$rules
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
detailed_route -check_only -output_drc $results/${stage}_drc.rpt
check_wiring

save_stage $stage
