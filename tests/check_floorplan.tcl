# environment: DESIGN, RESULTS, STAGE, PLATFORM_DIR, and BLOCK_VIEWS for the top
source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]

read_layouts
read_def $results/$env(STAGE).def

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set passed 0
set failed 0

proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "pass  $name: $detail"
  } else {
    incr ::failed
    puts "FAIL  $name: $detail"
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc boxes_meet {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}

# routing layers
set top_layer [lindex [split $signal_layers -] 1]
set highest 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_pin_layers [[$box getTechLayer] getName]
    }
  }
}
set supply_pin_layers [lsort -unique $supply_pin_layers]
set special 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        set special [expr {max($special, [$layer getRoutingLevel])}]
      }
    }
  }
}
if {$design eq "sac_slice"} {
  check routing_layer [expr {$top_layer eq "M6" && $highest <= 6}] "signals to $top_layer, highest pin on level $highest"
  check supply_layer [expr {$power_pin_layer eq "M6" && $special == 6 && $supply_pin_layers eq "M6"}] \
    "grid up to level $special, supply pins on $supply_pin_layers"
} else {
  check routing_layer [expr {$top_layer eq "M7" && $highest <= 7}] "signals to $top_layer, highest pin on level $highest"
  check supply_layer [expr {$special == 9}] "grid up to level $special"
}

# macros
set macro_faults {}
if {$design eq "sac_slice"} {
  set lanes [instances_of fakeram_256x128]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  foreach lane $lanes {
    set west [expr {[[$lane getBBox] xMin] < $middle}]
    set wanted [expr {$west ? "MY" : "R0"}]
    if {[$lane getOrient] ne $wanted} {
      lappend macro_faults "[$lane getName] [$lane getOrient]"
    }
  }
  foreach counter [lrange $lanes 2 3] key [lrange $lanes 0 1] {
    if {[[$counter getBBox] yMin] >= [[$key getBBox] yMin]} {
      lappend macro_faults "[$counter getName] above [$key getName]"
    }
  }
  foreach tag [instances_of fakeram7_64x28] {
    if {[$tag getOrient] ne "R0"} {
      lappend macro_faults "[$tag getName] [$tag getOrient]"
    }
  }
  check macros [expr {[llength $lanes] == 4 && ![llength $macro_faults]}] \
    "data columns mirrored west and R0 east, counters south, tags R0 [join $macro_faults {, }]"
} else {
  set slices [instances_of sac_slice]
  foreach slice $slices {
    if {[$slice getOrient] ne "MX" || [[$slice getBBox] yMin] != [$die yMin]} {
      lappend macro_faults "[$slice getName] [$slice getOrient]"
    }
  }
  # the top's SRAMs between slices 0 and 1, above the keep-out and below the band
  set region_left [[[lindex $slices 0] getBBox] xMax]
  set region_right [[[lindex $slices 1] getBBox] xMin]
  set band_bottom [[[lindex $slices 0] getBBox] yMax]
  foreach inst [concat [instances_of fakeram_256x64] [instances_of fakeram7_64x256]] {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0" || [$box xMin] < $region_left || [$box xMax] > $region_right
        || [$box yMax] > $band_bottom || [microns [$box yMin]] < [lindex $keep_out 3]} {
      lappend macro_faults "[$inst getName] [$inst getOrient]"
    }
  }
  check macros [expr {[llength $slices] == 4 && ![llength $macro_faults]}] \
    "slices MX on the south edge, park SRAM and fill buffer R0 above the keep-out [join $macro_faults {, }]"

  # channels, the region above the keep-out and the outline
  source [file join [file dirname [file normalize [info script]]] checks slice_row.tcl]
  lassign [slice_row $block $slices $keep_out] channels gaps region_cells rowed_channels
  set widest [tcl::mathfunc::max {*}$channels {*}$gaps]
  check channels [expr {[llength $channels] == 2 && [tcl::mathfunc::min {*}$channels] > 0 && $widest <= 12.0 && !$rowed_channels}] \
    [format "channels %s um, gaps beside the keep-out region %s um, %d rows in channels" \
      [join [lmap width $channels {format %.3f $width}] {, }] [join [lmap width $gaps {format %.3f $width}] {, }] $rowed_channels]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  check outline [expr {abs($ratio - 1.4) < 0.001}] [format "die %.3f x %.3f um, %.4f:1" [microns [$die dx]] [microns [$die dy]] $ratio]
  puts [format "note  region above the keep-out: %d cells" $region_cells]
}

# utilization
if {$design eq "sac_slice"} {
  set cells 0
  set srams 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set srams [expr {$srams + $area}]
    } elseif {[$master getType] eq "CORE"} {
      set cells [expr {$cells + $area}]
    }
  }
  set free [expr {[microns [$core dx]] * [microns [$core dy]] - $srams}]
  set share [expr {$cells / $free}]

  # The outline is set for 54% of the routed cells, which are the scan netlist grown by the
  # routed share, and placement's buffers and sizing take part of that growth.
  set placed [regexp {^[45]_} $env(STAGE)]
  set expected [expr {$utilization / $routed_growth}]
  set least [expr {$expected - 0.005}]
  set most [expr {$placed ? $utilization + 0.01 : $expected + 0.005}]
  check utilization [expr {$share >= $least && $share <= $most}] \
    [format "%.1f%% of the core less the SRAMs (%.0f of %.0f um2)" [expr {100 * $share}] $cells $free]
}

# keep-out
if {$design eq "sac_top"} {
  set wanted [list 80.0 0.0 120.0 40.0]
  check keep_out_place [expr {$keep_out eq $wanted}] "keep-out at $keep_out"
  set box [odb::Rect]
  $box init {*}[lmap value $wanted {expr {round($value * $dbu)}}]
  set inside {}
  foreach inst [$block getInsts] {
    if {[boxes_meet [$inst getBBox] $box]} {
      lappend inside [$inst getName]
    }
  }
  foreach row [$block getRows] {
    if {[boxes_meet [$row getBBox] $box]} {
      lappend inside [$row getName]
    }
  }
  check keep_out_cells [expr {![llength $inside]}] "[llength $inside] cells or rows in the keep-out [lrange $inside 0 4]"
  set covered {}
  foreach obstruction [$block getObstructions] {
    set area [$obstruction getBBox]
    if {[$area xMin] <= [$box xMin] && [$area yMin] <= [$box yMin] && [$area xMax] >= [$box xMax] && [$area yMax] >= [$box yMax]} {
      lappend covered [[$area getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $covered} {
      lappend missing $layer
    }
  }
  check keep_out_routing [expr {![llength $missing]}] "routing blockage on M1 to M7, missing: $missing"
  set wires 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        set layer [$wire getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7 && [boxes_meet $wire $box]} {
          incr wires
        }
      }
    }
  }
  check keep_out_grid [expr {$wires == 0}] "$wires grid shapes below M8 in the keep-out"
}

# pin sides
set misplaced {}
proc side_of {bterm} {
  set box [pin_box $bterm]
  if {$box eq ""} { return none }
  if {[$box yMin] <= [$::die yMin]} { return bottom }
  if {[$box yMax] >= [$::die yMax]} { return top }
  if {[$box xMin] <= [$::die xMin]} { return left }
  if {[$box xMax] >= [$::die xMax]} { return right }
  return inside
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side [side_of $bterm]
  if {$design eq "sac_slice"} {
    set wanted bottom
  } elseif {[string match lkp_* $name] || [string match db_* $name]} {
    set wanted left
  } elseif {[string match ctx_* $name]} {
    set wanted right
  } elseif {[string match axi_* $name] || $name in {clk rst_n}} {
    set wanted top
    if {[[[pin_box $bterm] getTechLayer] getName] ne "M7"} {
      lappend misplaced "$name off M7"
    }
  } elseif {$name in {scan_en scan_mode}} {
    set wanted bottom
    set pin [pin_box $bterm]
    if {[[$pin getTechLayer] getName] ne "M7" || [$pin xMin] < [[[lindex $slices 1] getBBox] xMax]
        || [$pin xMax] > [[[lindex $slices 2] getBBox] xMin]} {
      lappend misplaced "$name off M7 between slices 1 and 2"
    }
  } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> kind chain]} {
    set wanted bottom
    set box [[lindex $slices [expr {$chain / 4}]] getBBox]
    set pin [pin_box $bterm]
    if {[[$pin getTechLayer] getName] ne "M7" || [$pin xMin] < [$box xMin] || [$pin xMax] > [$box xMax]} {
      lappend misplaced "$name off M7 under its slice"
    }
  } else {
    set wanted bottom
    set west [[[lindex $slices 0] getBBox] xMax]
    if {[[pin_box $bterm] xMin] < $west || [microns [[pin_box $bterm] xMax]] > [lindex $keep_out 0]} {
      lappend misplaced "$name outside the strip west of the keep-out"
    }
  }
  if {$side ne $wanted} {
    lappend misplaced "$name on $side"
  }
}
check pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] misplaced [lrange $misplaced 0 5]"

# scan
set chains [expr {$design eq "sac_slice" ? 4 : 16}]
set ports {scan_en scan_mode}
for {set index 0} {$index < $chains} {incr index} {
  lappend ports "scan_in\[$index\]" "scan_out\[$index\]"
}
set absent {}
foreach port $ports {
  if {[$block findBTerm $port] eq "NULL"} {
    lappend absent $port
  }
}
check scan_ports [expr {![llength $absent]}] "$chains chains, missing: $absent"

# scan_en reaches every scan flip-flop through buffers and pairs of inverters
set enable_nets {}
set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [dict exists $enable_nets [$net getName]]} continue
  dict set enable_nets [$net getName] $inverted
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal]} continue
    if {[string match BUF* $master]} {
      lappend pending [list [[$inst getFirstOutput] getNet] $inverted]
    } elseif {[regexp {^(CK)?INV} $master]} {
      lappend pending [list [[$inst getFirstOutput] getNet] [expr {!$inverted}]]
    }
  }
}
set plain 0
set loose 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]QN} $master]} {
    set clocks [clock_sources [[$inst findITerm CLK] getNet]]
    if {[llength $clocks] != 1 || $clocks ni $unscanned_clocks} {
      incr plain
    }
  } elseif {[string match SDF* $master]} {
    incr scan
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![dict exists $enable_nets [$net getName]] || [dict get $enable_nets [$net getName]]} {
      incr loose
    }
  }
}
check scan_flops [expr {$scan > 0 && $plain == 0 && $loose == 0}] \
  "$scan scan flip-flops, $plain plain ones on scanned clocks, $loose off scan_en"

# chains
# Each chain is followed from its scan input through SI and QN, buffers, inverters and lockup
# latches, into a slice's chain at the top, to its scan output.
proc chain_steps {net index} {
  set steps {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [$net getName] in $seen} continue
    lappend seen [$net getName]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        lappend steps [list end $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend steps [list flop [[$inst findITerm QN] getNet]]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend steps [list latch [[$inst findITerm Q] getNet]]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend steps [list block [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $steps
}

proc follow_chain {index} {
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  set flops 0
  for {set step 0} {$step < 100000} {incr step} {
    set steps [chain_steps $net $index]
    if {[llength $steps] != 1} {
      return [list $flops "[llength $steps] ways on after $flops flip-flops"]
    }
    lassign [lindex $steps 0] kind net
    if {$kind eq "end"} {
      return [list $flops ok]
    }
    if {$kind eq "flop"} {
      incr flops
    }
  }
  return [list $flops "no end"]
}

set lengths {}
set broken {}
for {set index 0} {$index < $chains} {incr index} {
  lassign [follow_chain $index] length state
  lappend lengths $length
  if {$state ne "ok"} {
    lappend broken "chain $index: $state"
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
check scan_chains [expr {![llength $broken] && $longest - $shortest <= 1 && $shortest > 0}] \
  "flip-flops per chain [lsort -unique -integer $lengths] [join $broken {; }]"

puts "floorplan check of $design at $env(STAGE): $passed passed, $failed failed"
if {$failed} {
  error "floorplan check failed"
}
