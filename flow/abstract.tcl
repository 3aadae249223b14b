source [file join [file dirname [file normalize [info script]]] load.tcl]

# block views for the top, one corner a session
# With several corners loaded, every view would get the slow clock to output. The constraints
# are read without port drivers, which would otherwise be counted into every arc.
set corner $env(CORNER)
read_views $corner
set stage $env(VIEW_STAGE)
read_db $results/$stage.odb
set port_drivers 0
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
  read_spef $results/final.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
