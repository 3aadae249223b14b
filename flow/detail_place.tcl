source [file join [file dirname [file normalize [info script]]] load.tcl]

open_stage 4_global_place
read_constraints $sdc
free_scan_enable
set_routing_layers -signal $signal_layers -clock $clock_layers

# A buffer on every port, which repair leaves in place: without it, setup repair took the
# synthesized port buffers out of 35 of the slice's inputs (run 07).
buffer_ports

# ports under a block
# A pin under a slice stands at the far end of a wire that crosses the slice on M7. Its buffer,
# placed beside the pin, went to the nearest row along the south edge, 115 um away (run 16). It
# goes to the first row past the block's far edge, straight above the pin, and the port's net
# keeps out further buffers, which would find no row over the block.
foreach block_master $blocks {
  foreach inst [instances_of $block_master] {
    set box [$inst getBBox]
    foreach port [[ord::get_db_block] getBTerms] {
      set net [$port getNet]
      if {$net eq "NULL" || [$port getSigType] ne "SIGNAL"} continue
      set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      if {[$pin xMin] < [$box xMin] || [$pin xMax] > [$box xMax] || [$pin yMax] > [$box yMin] + 1000} continue
      foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth] / 2}] [$box yMax]
        $buffer setPlacementStatus PLACED
      }
      set_dont_touch [get_nets [$net getName]]
      puts "port [$port getName]: buffer above [$inst getName]"
    }
  }
}

# electrical repair on placed wires
estimate_parasitics -placement
repair_design
# setup repair on placed wires, with a small margin for the clock tree
repair_timing -setup -setup_margin 10 -max_passes 6

# Setup repair can remove a buffer that placement's repair had put on an input, where
# buffer_ports then added none: jtag_tdi reached the TAP's logic unbuffered in run 13. Where
# the level asks for it, each input that still meets logic gets a buffer, which later repairs
# keep.
if {[info exists buffer_logic_inputs] && $buffer_logic_inputs} {
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$port getName] in $clock_ports} continue
    set loads [$net getITerms]
    set logic [lsearch -all -inline -not -regexp [lmap load $loads {[[$load getInst] getMaster] getName}] {^(BUF|INV)}]
    if {![llength $loads] || ![llength $logic]} continue
    insert_buffer -net [$net getName] -buffer_cell BUFx3_ASAP7_75t_SL -buffer_name input_port
    foreach load [$net getITerms] {
      [$load getInst] setDoNotTouch 1
    }
    puts "input [$port getName]: buffered"
  }
}
detailed_placement
optimize_mirroring
check_placement

# timing at the slow corner, ideal clocks
check_constraints
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_design_area

# threshold shares, taps and end caps aside
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set total 0
foreach count [dict values $flavours] {
  incr total $count
}
dict for {flavour count} $flavours {
  puts [format "threshold %s: %d cells, %.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}

save_stage 5_detail_place
