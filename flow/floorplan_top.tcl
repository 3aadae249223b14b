source [file join [file dirname [file normalize [info script]]] load.tcl]

read_layouts
read_views
read_verilog $results/synth.v
link_design $design
read_constraints $sdc
check_constraints

# The placer's repairs would buffer nets into and over the slices against crosstalk, which no
# limit asks for: on the global route of run 07 that added 8,741 buffers and 22,000 tracks of
# overflow. The setting is kept in the database for every later stage.
set_signoff_parts -noise_cures 0 -block_copies 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [core_site]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# outline
# The slice row starts east of the keep-out, so that no slice's pins stand over it and the west
# region reaches the rest of the band across the whole height above the keep-out. The row (west
# region, four slices, three channels and an edge margin) and the band under it give two widths
# at 1.4:1, and the larger one sets the die. The die is a whole number of units of
# 0.378 x 0.27 um, so it is exactly 1.4:1 and on the site grid both ways.
set slices [instances_of sac_slice]
set slice_width [ord::dbu_to_microns [[[lindex $slices 0] getMaster] getWidth]]
set slice_height [ord::dbu_to_microns [[[lindex $slices 0] getMaster] getHeight]]
# The slices' pins stand on the M3 and M5 tracks, so slices repeat at a multiple of the common
# step of those tracks and the sites (0.432 um), and every copy meets the tracks as the first does.
set column_step [expr {$slice_step * ceil(($slice_width - 1e-9) / $slice_step)}]
set channel [expr {$column_step + floor(($slice_width + $channel_width - $column_step) / $slice_step) * $slice_step - $slice_width}]
lassign $keep_out keep_left keep_bottom keep_right keep_top
set row_start [expr {$slice_step * ceil(($keep_right + $least_edge_margin) / $slice_step)}]
set row_width [expr {$row_start + 4 * $slice_width + 3 * $channel + $least_edge_margin}]
set band_width [expr {$aspect * ($slice_height + $least_band)}]
set unit [expr {$aspect * $row_height}]
set units [expr {int(ceil(max($row_width, $band_width) / $unit - 1e-9))}]
set die_width [expr {$units * $unit}]
set die_height [expr {$units * $row_height}]
set band_top [expr {$die_height - $slice_height}]
set edge_margin [expr {$die_width - $row_start - 4 * $slice_width - 3 * $channel}]
puts [format "outline: slice %.3f x %.3f, channel %.3f, row from %.3f, east margin %.3f, band %.3f, die %.3f x %.3f um" \
  $slice_width $slice_height $channel $row_start $edge_margin $band_top $die_width $die_height]

initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# slices
# Four hardened slices stand in a row along the north edge, unmirrored, with their pins on the
# south edge facing the band. Instances sort by name in slice order.
put_macro [lindex $slices 0] $row_start $band_top R0
set x [ord::dbu_to_microns [lindex [[lindex $slices 0] getLocation] 0]]
foreach slice [lrange $slices 1 end] {
  set x [expr {$x + $slice_width + $channel}]
  put_macro $slice $x $band_top R0
}

# band srams
# The park SRAM and the fill buffer stand at the centre of the band on its south edge, with
# their pins facing each other across the intake logic, so the east-west routes above them
# keep the rest of the band. The park SRAM is mirrored to face east.
set centre [expr {round($die_width / 2 / $site_width) * $site_width}]
set park [instances_of fakeram_256x64]
set fill [instances_of fakeram7_64x256]
set park_width [ord::dbu_to_microns [[[lindex $park 0] getMaster] getWidth]]
put_macro [lindex $park 0] [expr {$centre - $sram_gap - ceil($park_width / $site_width) * $site_width}] 0 MY
put_macro [lindex $fill 0] [expr {$centre + $sram_gap}] 0 R0
foreach inst [concat $slices $park $fill] {
  puts [format "macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] {*}[lmap v [$inst getLocation] {ord::dbu_to_microns $v}]]
}
check_macros

# rows
# No rows are left under the slice row, nor in the keep-out and west of its east side, so
# neither taps nor the top's cells can land there. With rows in the west region the placer
# put the intake's op registers there, 300 um from slice 3, which missed setup by 102 ps
# (run 07), so the band's logic stands east of the keep-out with the slices it feeds.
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

cut_rows_over 0 $band_top $die_width $die_height
cut_rows_over 0 0 $keep_right $band_top

# keep-out and passage
# The keep-out holds no cell and no wire below M8. The passage above it takes routes only.
odb::dbBlockage_create $block [expr {round($keep_left * $dbu)}] [expr {round($keep_bottom * $dbu)}] \
  [expr {round($keep_right * $dbu)}] [expr {round($band_top * $dbu)}]
foreach layer $keep_out_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($keep_left * $dbu)}] [expr {round($keep_bottom * $dbu)}] \
    [expr {round($keep_right * $dbu)}] [expr {round($keep_top * $dbu)}]
}

# slices' north strip
# The abstract leaves a micron along each slice edge open where the slice drew nothing, and
# along the north edge the router used it to move AXI wires sideways under their M7 pins. The
# longest input, axi_rdata[76], ran about 25 um of M2 to M6 there and reached 0.324 ns of slew
# at its buffer against 0.32 (run 13). Closed below M7, the strip leaves each AXI wire on its
# pin's track down to the band.
foreach slice $slices {
  set box [$slice getBBox]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [expr {[$box yMax] - round(1.0 * $dbu)}] [$box xMax] [$box yMax]
  }
}

# pins
source $flow/pins_top.tcl
constrain_ports
place_ports

save_stage 1_floorplan
