# scan chains
# Scan flip-flops are taken in placement order, in bands 5.4 um tall that run west to east and
# back, clock domain by clock domain, and cut into chains whose lengths differ by one at most.
# At the top, the flip-flops are first split from west to east into one group for each slice,
# so that the four chains that continue into a slice start in the band below it. Each
# flip-flop's QN feeds the next one's SI, so every stage inverts. A lockup latch (DLLx1, open
# while its clock is low) follows the last flip-flop wherever a chain changes clock or leaves
# the partition.

proc snake_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc split_evenly {items parts} {
  set pieces {}
  set first 0
  set count [llength $items]
  for {set index 0} {$index < $parts} {incr index} {
    set length [expr {$count / $parts + ($index < $count % $parts)}]
    lappend pieces [lrange $items $first [expr {$first + $length - 1}]]
    incr first $length
  }
  return $pieces
}

proc repeater {master} {
  expr {[string match BUF* [$master getName]] || [string match INV* [$master getName]]}
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# The loads of a scan input are cut, and a buffer or inverter among them goes with its own
# loads, so that none is left with its input on no net. Timing-driven placement puts inverter
# pairs as well as buffers on these inputs (run 09 kept 16 inverters on no net).
proc cut_loads {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    $iterm disconnect
    if {[repeater [$inst getMaster]]} {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        cut_loads $output
        odb::dbNet_destroy $output
      }
    }
  }
}

# The buffers that drove an unstitched scan output are taken out with their nets, back to the
# tie cell, so that no net keeps a second driver.
proc drop_unread {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![repeater [$inst getMaster]]} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    drop_unread $input
  }
}

proc lockup_latch {after name} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
  [$latch findITerm CLK] connect [[$after findITerm CLK] getNet]
  [$latch findITerm D] connect [[$after findITerm QN] getNet]
  $latch setLocation {*}[$after getLocation]
  $latch setPlacementStatus PLACED
  set output [new_net ${name}_q]
  [$latch findITerm Q] connect $output
  return $output
}

# One chain: from the net of its scan input through the flip-flops, with a latch at each
# change of clock, to the net that it must end on.
proc stitch_chain {index start flops} {
  set previous ""
  set net $start
  set latches 0
  foreach flop $flops {
    if {$previous ne "" && [dict get $::scan_domains $previous] ne [dict get $::scan_domains $flop]} {
      set net [lockup_latch $previous scan_lockup_${index}_[incr latches]]
    }
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
    set previous $flop
  }
  return [list $net $previous]
}

proc stitch_chains {chains {blocks {}}} {
  set block [ord::get_db_block]
  set band [expr {20 * 0.27 * [$block getDbUnitsPerMicron]}]
  set ::scan_domains {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    dict set ::scan_domains $inst [join [clock_sources [[$inst findITerm CLK] getNet]] +]
  }
  set groups [expr {[llength $blocks] ? [llength $blocks] : 1}]
  set by_x [lsort -integer -index 0 [lmap inst [dict keys $::scan_domains] {list [lindex [$inst getLocation] 0] $inst}]]
  set chain_flops {}
  foreach group [split_evenly [lmap item $by_x {lindex $item 1}] $groups] {
    set by_domain {}
    foreach inst $group {
      dict lappend by_domain [dict get $::scan_domains $inst] $inst
    }
    set ordered {}
    foreach domain [lsort [dict keys $by_domain]] {
      lappend ordered {*}[snake_order [dict get $by_domain $domain] $band]
    }
    lappend chain_flops {*}[split_evenly $ordered [expr {$chains / $groups}]]
  }

  set lengths {}
  for {set index 0} {$index < $chains} {incr index} {
    set flops [lindex $chain_flops $index]
    lappend lengths [llength $flops]

    set input [[$block findBTerm "scan_in\[$index\]"] getNet]
    cut_loads $input
    lassign [stitch_chain $index $input $flops] net last

    # a chain of the top goes on through a slice's own chain
    if {[llength $blocks]} {
      set slice [lindex $blocks [expr {$index / 4}]]
      set pin [$slice findITerm "scan_in\[[expr {$index % 4}]\]"]
      set net [lockup_latch $last scan_lockup_${index}_exit]
      # The latch passes its bit on the falling edge, and the slice's first flip-flop takes it
      # on the next rising edge. Left beside the chain's last flip-flop, up to 75 um from the
      # slice's pin, that half cycle missed by 15.7 ps at 1 GHz in the functional mode (run 16),
      # so the latch stands at the pin and the full cycle before it takes the wire.
      set latch [$block findInst scan_lockup_${index}_exit]
      set box [$pin getBBox]
      $latch setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $pin disconnect
      $pin connect $net
      set slice_out [$slice findITerm "scan_out\[[expr {$index % 4}]\]"]
      set net [$slice_out getNet]
      if {$net eq "NULL"} {
        set net [new_net scan_chain_${index}_slice]
        $slice_out connect $net
      }
    } else {
      set net [lockup_latch $last scan_lockup_${index}_exit]
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set unstitched [$port getNet]
    $port disconnect
    $port connect $net
    drop_unread $unstitched
  }

  # tie cells that drove the unstitched scan outputs
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
  global_connect
  puts "scan: [dict size $::scan_domains] flip-flops in $chains chains of [lsort -unique $lengths], clocks [lsort -unique [dict values $::scan_domains]]"
}
