source [file join [file dirname [file normalize [info script]]] load.tcl]

open_stage 3_scan
read_constraints $sdc
source $flow/pins_[string map {sac_ {}} $design].tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# first pass without the ports, then ports beside their logic, then the timed pass
global_placement -skip_io -density $place_density
place_ports
global_placement -density $place_density -timing_driven -routability_driven

# scan chains in placement order
source $flow/scan_stitch.tcl
set slices {}
foreach block $blocks {
  lappend slices {*}[instances_of $block]
}
stitch_chains $scan_chains $slices

check_constraints
estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage 4_global_place
