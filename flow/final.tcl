source [file join [file dirname [file normalize [info script]]] load.tcl]

open_stage 8_eco_scan {SS FF}
set ::clock_tree_built 1
read_constraints $sdc
free_scan_enable
set_propagated_clock [all_clocks]

# fill every free site
# Each threshold has its own fillers, so that the implant layers stay continuous along a row.
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement
check_supplies
set faults [wiring_faults]
if {$faults} {
  error "$faults wiring faults"
}

# database and netlist before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_clock_skew
report_clock_latency
report_design_area
report_cell_usage
