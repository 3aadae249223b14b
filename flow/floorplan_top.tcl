source [file join [file dirname [file normalize [info script]]] load.tcl]

read_layouts
read_views
read_verilog $results/synth.v
link_design $design
read_constraints $sdc
check_constraints

# The layout program's own settings are kept in the database for every later stage.
layout_settings

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [core_site]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# outline
# The slices stand in a row along the south edge, slice 0 west of the keep-out and slices 1 to 3
# east of it, and the band runs along the north edge. The row (edge margins, four slices, two
# channels and the gap that holds the keep-out) sets the width, and the die is 1.4:1 in whole
# units of 0.378 x 0.27 um, so it is exactly 1.4:1 and on the site grid both ways. A slice row
# east of the keep-out with the west region empty took 419.958 x 299.970 um (run 15).
set slices [instances_of sac_slice]
set slice_width [ord::dbu_to_microns [[[lindex $slices 0] getMaster] getWidth]]
set slice_height [ord::dbu_to_microns [[[lindex $slices 0] getMaster] getHeight]]
# The slices' pins stand on the M3 and M5 tracks, so slices stand at multiples of the common
# step of those tracks and the sites (0.432 um), and every copy meets the tracks as the first does.
set column_step [expr {$slice_step * ceil(($slice_width - 1e-9) / $slice_step)}]
set channel [expr {$column_step + floor(($slice_width + $channel_width - $column_step) / $slice_step) * $slice_step - $slice_width}]
lassign $keep_out keep_left keep_bottom keep_right keep_top
set first_x [expr {$slice_step * ceil($least_edge_margin / $slice_step)}]
set second_x [expr {$slice_step * ceil(($keep_right + $least_edge_margin) / $slice_step)}]
if {$first_x + $slice_width > $keep_left || $keep_left - $first_x - $slice_width > $channel_width} {
  error "slice 0 does not end within $channel_width um west of the keep-out"
}
set row_width [expr {$second_x + 3 * $slice_width + 2 * $channel + $least_edge_margin}]
set band_width [expr {$aspect * ($slice_height + $least_band)}]
set unit [expr {$aspect * $row_height}]
set units [expr {int(ceil(max($row_width, $band_width) / $unit - 1e-9))}]
set die_width [expr {$units * $unit}]
set die_height [expr {$units * $row_height}]
set band_bottom $slice_height
set edge_margin [expr {$die_width - $second_x - 3 * $slice_width - 2 * $channel}]
puts [format "outline: slice %.3f x %.3f, channel %.3f, slices from %.3f and %.3f, east margin %.3f, band %.3f, die %.3f x %.3f um" \
  $slice_width $slice_height $channel $first_x $second_x $edge_margin [expr {$die_height - $band_bottom}] $die_width $die_height]

initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# slices
# Mirrored about the x axis, so that the pins on each slice's own south edge face the band.
# Instances sort by name in slice order.
put_macro [lindex $slices 0] $first_x 0 MX
put_macro [lindex $slices 1] $second_x 0 MX
set x [ord::dbu_to_microns [lindex [[lindex $slices 1] getLocation] 0]]
foreach slice [lrange $slices 2 end] {
  set x [expr {$x + $slice_width + $channel}]
  put_macro $slice $x 0 MX
}

# top srams
# The park SRAM and the fill buffer stand in the region above the keep-out, against slice 1's
# west side, the park SRAM on the keep-out and the fill buffer on it, both with their pins
# facing west into the region's logic. Hung from the north edge at the die's centre they took
# 42 to 47 um of the 75.6 um band just where all of its east-west buses pass, and the top's
# global route overflowed 70,284 times there (run 17). With the fill buffer at the top of the
# region, the region's logic reached the band through a 16 um neck beside it, which overflowed
# 2,690 times (run 18), so the region's rows stay open under the band.
set region_left [ord::dbu_to_microns [[[lindex $slices 0] getBBox] xMax]]
set region_right [ord::dbu_to_microns [[[lindex $slices 1] getBBox] xMin]]
set park [instances_of fakeram_256x64]
set fill [instances_of fakeram7_64x256]
proc master_size {inst} {
  list [ord::dbu_to_microns [[$inst getMaster] getWidth]] [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}
lassign [master_size [lindex $fill 0]] fill_width fill_height
lassign [master_size [lindex $park 0]] park_width park_height
set park_x [expr {floor(($region_right - $macro_halo - $park_width) / $site_width) * $site_width}]
set park_y [expr {ceil(([lindex $keep_out 3] + $macro_halo) / $row_height) * $row_height}]
set fill_x [expr {floor(($region_right - $macro_halo - $fill_width) / $site_width) * $site_width}]
set fill_y [expr {ceil(($park_y + $park_height + 2 * $macro_halo) / $row_height) * $row_height}]
if {$fill_x - $macro_halo < $region_left || $fill_y + $fill_height + $macro_halo > $band_bottom} {
  error "the top's SRAMs do not fit in the region above the keep-out"
}
put_macro [lindex $fill 0] $fill_x $fill_y R0
put_macro [lindex $park 0] $park_x $park_y R0
foreach inst [concat $slices $park $fill] {
  puts [format "macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] {*}[lmap v [$inst getLocation] {ord::dbu_to_microns $v}]]
}
check_macros

# rows
# Below the band, rows stand only between slice 0 and slice 1, less the keep-out: the strip
# west of the keep-out holds the APB and TAP pins' buffers, and the region above the keep-out
# the TAP, APB registers, MBIST controller, reset synchronizers and clock mux. Channels and
# edge margins hold no rows.
proc cut_rows_over {x_low y_low x_high y_high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [lmap value [list $x_low $y_low $x_high $y_high] {expr {round($value * $dbu)}}]
  lassign $box left bottom right top
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area yMin] >= $top || [$area yMax] <= $bottom || [$area xMin] >= $right || [$area xMax] <= $left} continue
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set row_end [$area xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($left - $origin_x) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $step
    }
    set east_start [expr {$origin_x + int(ceil(double($right - $origin_x) / $step)) * $step}]
    set east_sites [expr {($row_end - $east_start) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orient HORIZONTAL $east_sites $step
    }
  }
}

cut_rows_over 0 0 $region_left $band_bottom
cut_rows_over $region_right 0 $die_width $band_bottom
cut_rows_over $keep_left $keep_bottom $keep_right $keep_top

# keep-out
# The keep-out holds no cell and no wire below M8.
odb::dbBlockage_create $block [expr {round($keep_left * $dbu)}] [expr {round($keep_bottom * $dbu)}] \
  [expr {round($keep_right * $dbu)}] [expr {round($keep_top * $dbu)}]
foreach layer $keep_out_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($keep_left * $dbu)}] [expr {round($keep_bottom * $dbu)}] \
    [expr {round($keep_right * $dbu)}] [expr {round($keep_top * $dbu)}]
}

# slices' edge strips
# The abstract leaves a micron along each slice edge open where the slice drew nothing. Along
# the die's south edge the router used that strip to move wires sideways under their M7 pins,
# and an input ran about 25 um of M2 to M6 there to 0.324 ns of slew against 0.32 (run 13).
# Along the west and east edges the grid's M6 straps reached into it, and where an M7 pair
# crossed them there, its via arrays stood 8 nm apart: 528 cut-spacing faults (runs 19 and
# 20). All three strips are closed below M7; the north strip, which holds the pins, stays open.
foreach slice $slices {
  set box [$slice getBBox]
  set strip [expr {round(1.0 * $dbu)}]
  set strips [list \
    [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $strip}]] \
    [list [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [expr {[$box yMax] - $strip}]] \
    [list [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [expr {[$box yMax] - $strip}]]]
  foreach area $strips {
    foreach layer {M1 M2 M3 M4 M5 M6} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$area
    }
  }
}

# pins
source $flow/pins_top.tcl
constrain_ports
place_ports

save_stage 1_floorplan
