source [file join [file dirname [file normalize [info script]]] load.tcl]

open_stage 5_detail_place
read_constraints $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# lower layers carry the cells' pins, so they keep more spare tracks
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15

global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $results/6_global_route_congestion.rpt

# timing on the routed guides
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

save_stage 6_global_route
