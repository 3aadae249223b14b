source [file join [file dirname [file normalize [info script]]] load.tcl]

open_stage 6_clock_tree {SS FF}
set ::clock_tree_built 1
read_constraints $sdc
free_scan_enable
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
if {![info exists global_route_options]} {
  set global_route_options {}
}

route_hook

# lower layers carry the cells' pins, so they keep more spare tracks
set_global_routing_layer_adjustment $signal_layers 0.15
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3

global_route -congestion_iterations 30 -verbose {*}$global_route_options \
  -congestion_report_file $results/7_route_congestion.rpt

# repair on the routed guides, then legalize and route the guides again
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin 5 -max_passes 4
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
check_placement
global_route -congestion_iterations 30 -verbose {*}$global_route_options

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

# wires
detailed_route -output_drc $results/7_route_drc.rpt -verbose 1
close_routing

# repair on extracted wires
repair_extracted_timing -hold_margin 4 -extract_args [list -ext_model_file $platform/rcx_patterns.rules]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_skew
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
wiring_faults

save_stage 7_route
