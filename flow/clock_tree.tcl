source [file join [file dirname [file normalize [info script]]] load.tcl]

open_stage 5_detail_place {SS FF}
read_constraints $sdc
free_scan_enable
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock wires are estimated on M5, where the tree is routed, not with the platform's average
set_wire_rc -clock -layer M5

# tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew -apply_ndr half {*}$clock_tree_options
clock_tree_hook

# Port budgets follow the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
read_constraints $sdc
free_scan_enable
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# repair on placed wires with the tree
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10 -max_passes 6
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
check_placement

# timing with the tree, slow corner
check_constraints
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_skew
report_clock_latency
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_design_area
report_cell_usage

save_stage 6_clock_tree
