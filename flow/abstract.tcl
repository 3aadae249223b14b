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
  # Shapes within a micron of the edge stay as drawn, so that the top's wires meet the pins and
  # keep their spacing to the slice's own wires; the rest of each layer is closed. Layers closed
  # whole reached 23 nm past the edge, and the top's detailed route stalled at 8,000 spacing
  # faults along the slices' south edges (run 08). The edge's shapes are not grown either: grown
  # to merge, they closed the empty tracks between the pins, and the router's check found 57
  # markers on the top's routed wires of run 09; against the shapes as drawn, the same wires had 3.
  write_abstract_lef -edge_detail 1.0 -bloat_factor 0 $results/${design}_drawn.lef
}
