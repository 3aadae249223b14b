# environment: DESIGN, RESULTS (the top's build folder), STAGE, PLATFORM_DIR, BLOCK_VIEWS, OUTPUT (DEF)
# scan_en and scan_mode are moved back to the middle of the north edge, where release 1.1 had them.
source [file join [file dirname [file normalize [info script]]] .. .. flow load.tcl]

read_layouts
read_def $results/$env(STAGE).def
set block [ord::get_db_block]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach name {scan_en scan_mode} offset {0 256} {
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  odb::dbBox_destroy $box
  set x [expr {$middle + $offset}]
  odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
}
write_def $env(OUTPUT)
