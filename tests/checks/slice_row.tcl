# The slice row of the top: channels between neighbouring slices, the gaps from the two slices
# beside the keep-out to its sides, the cells in the region between those two slices, and the
# rows that stand in a channel. Widths in um.
proc slice_row {block slices keep_out} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $keep_out {expr {round($value * $dbu)}}] keep_left keep_bottom keep_right keep_top
  set ordered [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]
  set channels {}
  set gaps {}
  set spans {}
  set region {}
  foreach west [lrange $ordered 0 end-1] east [lrange $ordered 1 end] {
    set low [[$west getBBox] xMax]
    set high [[$east getBBox] xMin]
    if {$low <= $keep_left && $high >= $keep_right} {
      lappend gaps [expr {double($keep_left - $low) / $dbu}] [expr {double($high - $keep_right) / $dbu}]
      set region [list $low $high]
    } else {
      lappend channels [expr {double($high - $low) / $dbu}]
      lappend spans [list $low $high]
    }
  }
  if {[llength $gaps] != 2} {
    error "no pair of neighbouring slices stands beside the keep-out"
  }
  set row_top 0
  foreach slice $slices {
    set row_top [expr {max($row_top, [[$slice getBBox] yMax])}]
  }

  # logic cells between the two slices beside the keep-out, below the band
  lassign $region region_left region_right
  set region_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= $region_left && [$box xMax] <= $region_right && [$box yMax] <= $row_top} {
      incr region_cells
    }
  }

  # rows in a channel
  set rowed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $row_top} continue
    foreach span $spans {
      lassign $span low high
      if {[$box xMin] < $high && [$box xMax] > $low} {
        incr rowed
      }
    }
  }
  return [list $channels $gaps $region_cells $rowed]
}
