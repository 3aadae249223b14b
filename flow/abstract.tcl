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

  # cuts near the edge
  # The abstract carries no cut shapes, so the top's router could drop a V4 onto a pin within
  # 30 nm of the slice's own V4 on it, and sign-off's DRC found two such V4.S.1-2-3 markers at
  # the slices' edges (run 15). Every cut within the open edge strip is listed, for the LEF's
  # obstructions.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set strip [expr {round(1.2 * [$block getDbUnitsPerMicron])}]
  set cuts [open $results/${design}_edge_cuts.txt w]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {![$shape isVia]} continue
      if {[$shape xMin] > [$die xMin] + $strip && [$shape xMax] < [$die xMax] - $strip
          && [$shape yMin] > [$die yMin] + $strip && [$shape yMax] < [$die yMax] - $strip} continue
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set frame [$via getBBox]
      set x [expr {[$shape xMin] - [$frame xMin]}]
      set y [expr {[$shape yMin] - [$frame yMin]}]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "CUT"} continue
        puts $cuts [format "%s %.3f %.3f %.3f %.3f" [$layer getName] \
          {*}[lmap value [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] {ord::dbu_to_microns $value}]]
      }
    }
  }
  close $cuts
}
