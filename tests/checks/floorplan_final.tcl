# environment: that of level_load.tcl, ROUTED (1 where the layout must be routed) and RESULT
source [file join [file dirname [file normalize [info script]]] level_load.tcl]

# 54% of the routed slice's cells over the core less the SRAMs
set utilization_least 0.53
set utilization_most 0.55
set widest_channel 12.0
set keep_out {80.0 0.0 120.0 40.0}
set lowest_free_layer 8

set lines {}
set faults {}
proc judge {ok line} {
  lappend ::lines [format "%-4s %s" [expr {$ok ? "pass" : "FAIL"}] $line]
  if {!$ok} {
    lappend ::faults $line
  }
}

if {$design eq "sac_slice"} {

  # utilization over the core less the SRAMs
  set cells 0.0
  set srams 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set srams [expr {$srams + [area_of $master]}]
    } elseif {[string match CORE* [$master getType]] && ![physical_only $master]} {
      set cells [expr {$cells + [area_of $master]}]
      incr count
    }
  }
  set core [$block getCoreArea]
  set free [expr {[microns [$core dx]] * [microns [$core dy]] - $srams}]
  if {$count == 0 || $free <= 0} {
    error "no cells or no free core area in $database"
  }
  set share [expr {$cells / $free}]
  set halos 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set grown [odb::Rect]
    $grown init [expr {max([$box xMin] - round($macro_halo * $dbu), [$core xMin])}] \
      [expr {max([$box yMin] - round($macro_halo * $dbu), [$core yMin])}] \
      [expr {min([$box xMax] + round($macro_halo * $dbu), [$core xMax])}] \
      [expr {min([$box yMax] + round($macro_halo * $dbu), [$core yMax])}]
    set halos [expr {$halos + [microns [$grown dx]] * [microns [$grown dy]] - [microns [$box dx]] * [microns [$box dy]]}]
  }
  lappend lines [format "note utilization over the core less the SRAMs and their halos %.2f%% (%.0f um2)" \
    [expr {100 * $cells / ($free - $halos)}] [expr {$free - $halos}]]
  judge [expr {$share >= $utilization_least && $share <= $utilization_most}] \
    [format "utilization %.2f%% (%d cells, %.0f of %.0f um2 of the core less the SRAMs), %.1f%% to %.0f%%" \
      [expr {100 * $share}] $count $cells $free [expr {100 * $utilization_least}] [expr {100 * $utilization_most}]]

} else {

  # channels, the gaps beside the keep-out and the region above it
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sac_slice"} {
      lappend slices $inst
    }
  }
  if {[llength $slices] != 4} {
    error "expected four slices, found [llength $slices]"
  }
  source [file join [file dirname [file normalize [info script]]] slice_row.tcl]
  lassign [slice_row $block $slices $keep_out] channels gaps region_cells rowed_channels
  set widest [tcl::mathfunc::max {*}$channels]
  judge [expr {[llength $channels] == 2 && [tcl::mathfunc::min {*}$channels] > 0 && $widest <= $widest_channel && !$rowed_channels}] \
    [format "channels %s um with %d rows, at most %.1f um and none" [join [lmap width $channels {format %.3f $width}] {, }] \
      $rowed_channels $widest_channel]
  judge [expr {[tcl::mathfunc::max {*}$gaps] <= $widest_channel && [tcl::mathfunc::min {*}$gaps] >= 0}] \
    [format "gaps from the slices to the keep-out %s um, at most %.1f um" [join [lmap width $gaps {format %.3f $width}] {, }] \
      $widest_channel]
  judge [expr {$region_cells > 0}] "$region_cells cells in the region above the keep-out"

  # keep-out
  set area [odb::Rect]
  $area init {*}[lmap value $keep_out {expr {round($value * $dbu)}}]
  set inside {}
  foreach inst [$block getInsts] {
    if {[boxes_meet [$inst getBBox] $area]} {
      lappend inside [$inst getName]
    }
  }
  judge [expr {![llength $inside]}] \
    "[llength $inside] instances in the keep-out [lrange $inside 0 4]"

  # A via counts by its lower layer, so a via from M7 to M8 is routing below M8.
  proc via_level {via} {
    return [[$via getBottomLayer] getRoutingLevel]
  }
  proc shape_level {shape} {
    if {![$shape isVia]} {
      return [[$shape getTechLayer] getRoutingLevel]
    }
    if {[$shape getTechVia] ne "NULL"} {
      return [via_level [$shape getTechVia]]
    }
    return [via_level [$shape getVia]]
  }
  proc box_level {box} {
    if {![$box isVia]} {
      return [[$box getTechLayer] getRoutingLevel]
    }
    if {[$box getTechVia] ne "NULL"} {
      return [via_level [$box getTechVia]]
    }
    return [via_level [$box getBlockVia]]
  }

  set signal_shapes {}
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || ![boxes_meet [$wire getBBox] $area]} continue
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[boxes_meet $shape $area] && [shape_level $shape] < $lowest_free_layer} {
        lappend signal_shapes [$net getName]
      }
    }
  }
  set signal_shapes [lsort -unique $signal_shapes]
  set grid_shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[boxes_meet $box $area] && [box_level $box] < $lowest_free_layer} {
          incr grid_shapes
        }
      }
    }
  }
  judge [expr {![llength $signal_shapes] && !$grid_shapes}] \
    "[llength $signal_shapes] signal nets and $grid_shapes grid shapes below M$lowest_free_layer in the keep-out [lrange $signal_shapes 0 4]"
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {[info exists env(ROUTED)] && $env(ROUTED)} {
    judge [expr {$routed > 0}] "$routed routed signal nets"
  } else {
    lappend lines "note $routed routed signal nets"
  }
}

set report "floorplan of $design in [file tail $database]\n[join $lines \n]"
puts $report
set channel [open $env(RESULT) w]
puts $channel $report
close $channel
if {[llength $faults]} {
  error "floorplan targets missed: [join $faults {; }]"
}
