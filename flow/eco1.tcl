source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $flow eco_load.tcl]

# ECO 1 on the top's 1.0 routed database
set start $env(START)
set diff_file $env(NETLIST_DIFF)

read_views SS
read_db $start
set ::clock_tree_built 1
read_constraints $sdc
free_scan_enable
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set database [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set rules [list -ext_model_file $platform/rcx_patterns.rules]

# the diff
set added {}
set removed {}
set pins {}
set drivers {}
set file [open $diff_file]
while {[gets $file line] >= 0} {
  if {[string match #* $line] || $line eq ""} continue
  switch [lindex $line 0] {
    add {
      dict set added [lindex $line 1] [lindex $line 2]
    }
    remove {
      dict set removed [lindex $line 1] [lindex $line 2]
    }
    pin {
      lappend pins [lrange $line 1 3]
    }
    driver {
      dict set drivers [lindex $line 1] [lrange $line 2 end]
    }
    default {
      error "unread line in $diff_file: $line"
    }
  }
}
close $file
puts "eco: [dict size $added] cells to add, [dict size $removed] to remove, [llength $pins] pins to connect"

# 1.0 nets by their driver
# A 1.0 net of the diff is found in the database through its driver, whose name synthesis and
# layout keep. A buffer or inverter that repair took out is followed to its input, with its
# polarity, and any other missing driver stops the stage.
proc database_net {name} {
  global drivers block
  if {![dict exists $drivers $name]} {
    error "net $name of the diff has no 1.0 driver"
  }
  set driver [dict get $drivers $name]
  if {[lindex $driver 0] eq "port"} {
    return [list [[$block findBTerm [lindex $driver 1]] getNet] 0]
  }
  lassign $driver kind cell pin master input
  set inst [$block findInst $cell]
  if {$inst eq "NULL" && [regexp {^(BUF|INV)} $master]} {
    lassign [database_net $input] net parity
    return [list $net [expr {$parity ^ [string match INV* $master]}]]
  }
  if {$inst eq "NULL"} {
    error "driver $cell of net $name is not in the database"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "driver $cell/$pin of net $name drives no net"
  }
  return [list $net 0]
}

# A signal with a tree of buffers and inverter pairs is read from the copy of the right
# polarity whose driver lies nearest to the reader, so that a new cell does not load the root of
# the reset tree across the die. A 1.0 inverter that repair took out is found the same way.
proc signal_copies {net {parity 0}} {
  set copies [list [list $net $parity]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend copies {*}[signal_copies $output [expr {$parity ^ [string match INV* $master]}]]
    }
  }
  return $copies
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}

proc nearest_copy {net parity location} {
  lassign $location x y
  set best {}
  set best_distance {}
  foreach item [signal_copies $net] {
    lassign $item copy copy_parity
    if {$copy_parity != $parity} continue
    set place [driver_location $copy]
    if {$place eq ""} continue
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no copy of [$net getName] with polarity $parity"
  }
  return $best
}

# clock and scan
# A new flip-flop takes the clock leaf of the register beside it in its word, which the tree
# built for that word's bits, and the scan twin of its cell.
proc word_neighbour {name} {
  global block
  if {![regexp {^(.*)\\\[([0-9]+)\\\](.*)$} $name -> word bit rest]} {
    error "flip-flop $name is not a bit of a word"
  }
  foreach other [$block getInsts] {
    set other_name [$other getName]
    if {$other_name eq $name} continue
    if {[regexp {^(.*)\\\[([0-9]+)\\\](.*)$} $other_name -> other_word other_bit]
        && $other_word eq $word && $other_bit == $bit - 1} {
      return $other
    }
  }
  error "no neighbour bit of $name"
}

proc scan_twin {master_name} {
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.*)$} $master_name -> edge size flavour]} {
    error "no scan twin of $master_name"
  }
  return SDF${edge}x${size}_ASAP7_75t_$flavour
}

# Every 1.0 cell is locked but the fill, which may give way to a new cell, and its place is kept
# to show afterwards that none moved.
set fill_pattern {^(FILLER|DECAP)}
set statuses {}
set places {}
foreach inst [$block getInsts] {
  dict set statuses $inst [$inst getPlacementStatus]
  if {![regexp $fill_pattern [[$inst getMaster] getName]]} {
    dict set places [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc fill_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $::fill_pattern [[$inst getMaster] getName]]} {
      dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  return $places
}
set fill_before [fill_places]
eco_route

# 1.0 nets that the replay reads or hands on, found before anything changes
set mapped {}
set new_nets {}
foreach entry $pins {
  lassign $entry cell pin net
  if {[dict exists $mapped $net] || [dict exists $new_nets $net]} continue
  if {[dict exists $drivers $net]} {
    dict set mapped $net [database_net $net]
  } else {
    dict set new_nets $net [odb::dbNet_create $block eco1_$net]
  }
}

# cells taken out, and kept cells' pins that change nets
set removed_count 0
dict for {name master} $removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cell $name to remove is not in the database"
  }
  puts "eco: remove $name ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  incr removed_count
}
set kept_pins {}
foreach entry $pins {
  lassign $entry cell pin net
  if {[dict exists $added $cell]} continue
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "cell $cell of the diff is not in the database"
  }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  lappend kept_pins [list $iterm $net]
}

# new cells, flip-flops first, each placed beside what it joins
set new_cells {}
dict for {name master} $added {
  set master_name $master
  if {[string match DFF* $master]} {
    set master_name [scan_twin $master]
  }
  set cell_master [$database findMaster $master_name]
  if {$cell_master eq "NULL"} {
    error "no master $master_name"
  }
  dict set new_cells $name [odb::dbInst_create $block $cell_master $name]
}

# Each new cell goes to the mean place of the cells that it joins. On a net of many pins, such as
# a tree's root, only the driver counts.
proc joined_location {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set others [$net getITerms]
    if {[llength $others] > 20} {
      set others [lmap other $others {expr {[$other isOutputSignal] ? $other : [continue]}}]
    }
    foreach other $others {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
      if {[[$other_inst getMaster] isBlock]} continue
      lassign [$other_inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# A 1.0 net that a new cell drives, or that a kept pin moves to, must be the net itself.
proc driven_net {net} {
  global mapped
  lassign [dict get $mapped $net] database_net parity
  if {$parity} {
    error "net $net is driven anew but stands in the database only as an inverted copy"
  }
  return $database_net
}

# connections: new nets, and 1.0 nets for now at the copy nearest to the first new flip-flop
set first_flop {}
dict for {name inst} $new_cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set first_flop [[word_neighbour $name] getLocation]
    break
  }
}
foreach entry $pins {
  lassign $entry cell pin net
  if {![dict exists $new_cells $cell]} continue
  set iterm [[dict get $new_cells $cell] findITerm $pin]
  if {[dict exists $new_nets $net]} {
    $iterm connect [dict get $new_nets $net]
  } elseif {$pin eq "CLK"} {
    $iterm connect [[[word_neighbour $cell] findITerm CLK] getNet]
  } elseif {[$iterm isInputSignal]} {
    lassign [dict get $mapped $net] database_net parity
    $iterm connect [nearest_copy $database_net $parity $first_flop]
  } else {
    $iterm connect [driven_net $net]
  }
}
foreach item $kept_pins {
  lassign $item iterm net
  if {[dict exists $new_nets $net]} {
    $iterm connect [dict get $new_nets $net]
  } else {
    $iterm connect [driven_net $net]
  }
}

# places: each flip-flop beside its word's neighbour bit, then the gates in rounds, so that a
# gate fed by another new one follows it; after each round the gates read 1.0 signals from the
# copies nearest to them
dict for {name inst} $new_cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    $inst setLocation {*}[[word_neighbour $name] getLocation]
    $inst setPlacementStatus PLACED
  }
}
foreach round {1 2 3} {
  dict for {name inst} $new_cells {
    if {[string match SDF* [[$inst getMaster] getName]]} continue
    set location [joined_location $inst]
    if {$location ne ""} {
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
    }
  }
  foreach entry $pins {
    lassign $entry cell pin net
    if {![dict exists $new_cells $cell] || ![dict exists $mapped $net] || $pin eq "CLK"} continue
    set inst [dict get $new_cells $cell]
    set iterm [$inst findITerm $pin]
    if {![$iterm isInputSignal] || [$inst getPlacementStatus] eq "NONE"} continue
    lassign [dict get $mapped $net] database_net parity
    set copy [nearest_copy $database_net $parity [$inst getLocation]]
    if {$copy ne [$iterm getNet]} {
      $iterm disconnect
      $iterm connect $copy
    }
  }
}
dict for {name inst} $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "new cell $name joins no placed cell"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set net [$iterm getNet]
      puts "eco: $name/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    }
  }
}

# scan
# Each new flip-flop goes into the chain just ahead of the nearest scan flip-flop of its clock
# whose scan input comes from another flip-flop of that clock, so that no lockup latch is
# needed. It takes that flip-flop's scan input and scan enable, and feeds its scan input.
proc scan_source {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      return [scan_source [[$inst findITerm A] getNet]]
    }
    return $inst
  }
  return NULL
}

set stitched {}
dict for {name inst} $new_cells {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clocks [clock_sources [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set best {}
  set best_distance {}
  foreach other [$block getInsts] {
    if {![string match SDF* [[$other getMaster] getName]] || [dict exists $new_cells [$other getName]]} continue
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best_distance ne "" && $distance >= $best_distance} continue
    set source [scan_source [[$other findITerm SI] getNet]]
    if {$source eq "NULL" || ![string match SDF* [[$source getMaster] getName]]} continue
    if {[clock_sources [[$other findITerm CLK] getNet]] ne $clocks} continue
    if {[clock_sources [[$source findITerm CLK] getNet]] ne $clocks} continue
    set best $other
    set best_distance $distance
  }
  if {$best eq ""} {
    error "no chain of clock $clocks near $name"
  }
  set scan_in [$best findITerm SI]
  set into [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SI] connect $into
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  $scan_in connect [[$inst findITerm QN] getNet]
  puts [format "eco: %s stitched ahead of %s, %.2f um away" $name [$best getName] [expr {double($best_distance) / $micron}]]
}

# place and route the change
set result [eco_route -detailed -route_args [list -output_drc $results/eco1_route_drc.rpt]]
puts "eco: route $result"

# No 1.0 cell may have moved. The fill that gave way is restored in the free sites.
set moved {}
dict for {name place} $places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[$inst getLocation] ne $place} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "[llength $moved] 1.0 cells moved, such as [lrange $moved 0 4]"
}
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
foreach inst [$block getInsts] {
  if {[dict exists $statuses $inst] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $statuses $inst]
  }
}
set fill_after [fill_places]
set fill_gone 0
dict for {name place} $fill_before {
  if {![dict exists $fill_after $name] || [dict get $fill_after $name] ne $place} {
    incr fill_gone
  }
}
set fill_new 0
dict for {name place} $fill_after {
  if {![dict exists $fill_before $name] || [dict get $fill_before $name] ne $place} {
    incr fill_new
  }
}
puts "eco: fill restored, $fill_gone of [dict size $fill_before] fill cells changed or gave way, $fill_new placed anew"
global_connect
check_placement
check_supplies
set faults [wiring_faults]
if {$faults} {
  error "$faults wiring faults"
}

# database, netlist and parasitics
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
extract_parasitics {*}$rules
write_spef $results/final.spef
read_spef $results/final.spef
report_worst_slack -max
report_tns
report_worst_slack -min
foreach name [dict keys $new_cells] {
  report_checks -through [get_cells $name] -path_delay max -format end
  report_checks -through [get_cells $name] -path_delay min -format end
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area
puts "eco: [dict size $new_cells] cells added, $removed_count removed"
