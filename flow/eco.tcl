source [file join [file dirname [file normalize [info script]]] load.tcl]

# ECO on the routed database, one corner a session
# ECO_KIND says what a session repairs:
#   limits  slew and capacitance, with the case analysis of scan_mode, scan_en and bist_active
#           lifted, at SS;
#   func    hold and setup in the functional mode's constraints, at the corner CORNER;
#   scan    hold and setup in the scan mode's constraints (eco_scan_sdc), at the corner CORNER.
#
# Sign-off times each corner alone. With both corners loaded, the port budgets' reference
# register (the one nearest the mean clock arrival) is a choice between the corners, and the
# top's AXI read inputs read 7.2 ps of hold slack at SS where SS alone read -2.4 (run 09). So
# each corner gets a session of its own here: extraction as in the final stage, then repair
# with incremental routing and extraction, and a count of the router's markers that are left.
#
# Sign-off holds every net to its slew limit whatever the mode, nets under case analysis too,
# where the timer of the other stages sees no slew: the scan_mode net to two slices reached
# 0.497 ns at SS against 0.32 (run 10). The limits session lifts that case analysis and
# repairs slew and capacitance alone, since with scan_mode free the clock mux would also send
# clk into the pclk domain.
set kind $env(ECO_KIND)
set corner $env(CORNER)
set from $env(ECO_FROM)
set stage $env(ECO_STAGE)

open_stage $from $corner
set ::clock_tree_built 1
switch $kind {
  limits -
  func {
    read_constraints $sdc
  }
  scan {
    read_constraints $eco_scan_sdc
  }
  default {
    error "unknown ECO kind $kind"
  }
}
free_scan_enable
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set rules [list -ext_model_file $platform/rcx_patterns.rules]
extract_parasitics -for_timing {*}$rules
report_worst_slack -max
report_worst_slack -min

if {$kind eq "limits"} {
  foreach name {scan_mode scan_en bist_active} {
    set port [get_ports -quiet $name]
    if {[llength $port]} {
      unset_case_analysis $port
    }
  }
  report_check_types -max_slew -max_capacitance -violators
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $results/${stage}_route_drc.rpt
  extract_parasitics -for_timing {*}$rules
  report_check_types -max_slew -max_capacitance -violators
} else {
  report_checks -path_delay min -group_path_count 5 -format end
  # The flow's extraction read run 11's top 8.3 ps better in setup than sign-off's (+34.6
  # against +26.3 ps), so setup is repaired to 15 ps.
  repair_extracted_timing -setup_margin 15 -hold_margin $eco_hold_margin -extract_args $rules
  extract_parasitics -for_timing {*}$rules
}

report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
detailed_route -check_only -output_drc $results/${stage}_drc.rpt
wiring_faults

save_stage $stage
