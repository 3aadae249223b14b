source [file join [file dirname [file normalize [info script]]] load.tcl]

read_layouts
read_views
read_verilog $results/synth.v
link_design $design
read_constraints $sdc
check_constraints

# outline
# The core is as tall as two data SRAMs plus a strip at each edge, and as wide as the routed
# logic needs at the target utilization over the core less the SRAMs. Flip-flops count with the
# area of their scan twins, since they are swapped before placement, and the whole netlist
# grows by the routed share that repair and the clock tree add.
set block [ord::get_db_block]
set site [core_site]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc scan_twin {master} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.*)$} [$master getName] -> edge size flavour]} {
    return [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
  }
  return $master
}

set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [scan_twin [$inst getMaster]]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set sites [expr {int(ceil(($cell_area * $routed_growth / $utilization + $sram_area) / $core_height / $site_width))}]
set core_width [expr {max($sites * $site_width, $least_core_width)}]
puts [format "outline: cells %.1f um2, srams %.1f um2, core %.3f x %.3f um" $cell_area $sram_area $core_width $core_height]

# The rows stop 0.216 um short of the west and east edges, so that the rails end inside the die
# and the slice's only supply pins are its M6 straps.
set die_width [expr {$core_width + 2 * $side_inset}]
set core_right [expr {$side_inset + $core_width}]
initialize_floorplan -die_area "0 0 $die_width $core_height" -core_area "$side_inset 0 $core_right $core_height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# data srams
# Two columns on the west and east edges with their pins facing the logic column, so the west
# column is mirrored. Lanes 2 and 3 hold the counters and sit at the south edge, nearest the
# update logic and the pins. Instances sort by name in lane order.
set lanes [instances_of fakeram_256x128]
set sram_width [ord::dbu_to_microns [[[lindex $lanes 0] getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[[lindex $lanes 0] getMaster] getHeight]]
set west $side_inset
set east [expr {$side_inset + floor(($core_width - $sram_width) / $site_width) * $site_width}]
set low $edge_strip
set high [expr {ceil(($edge_strip + $sram_height) / $row_height) * $row_height}]
put_macro [lindex $lanes 0] $west $high MY
put_macro [lindex $lanes 1] $east $high R0
put_macro [lindex $lanes 2] $west $low MY
put_macro [lindex $lanes 3] $east $low R0

# tag srams
# Both tags are read at the set address and feed one compare, so they stand one above the
# other at the centre of the logic column, halfway up.
set tags [instances_of fakeram7_64x28]
set tag_width [ord::dbu_to_microns [[[lindex $tags 0] getMaster] getWidth]]
set tag_height [ord::dbu_to_microns [[[lindex $tags 0] getMaster] getHeight]]
set centre_x [expr {$side_inset + round(($core_width - $tag_width) / 2 / $site_width) * $site_width}]
set middle [expr {round($core_height / 2 / $row_height) * $row_height}]
set above [expr {$middle + $tag_gap / 2}]
set below [expr {floor(($middle - $tag_gap / 2 - $tag_height) / $row_height) * $row_height}]
put_macro [lindex $tags 0] $centre_x $above R0
put_macro [lindex $tags 1] $centre_x $below R0
foreach inst [concat $lanes $tags] {
  puts [format "macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] {*}[lmap v [$inst getLocation] {ord::dbu_to_microns $v}]]
}
check_macros

# pins
source $flow/pins_slice.tcl
constrain_ports
place_ports

save_stage 1_floorplan
