# environment: that of flat_load.tcl, RESULT, and SKEW_LIMIT_PS (empty for none)
source [file join [file dirname [file normalize [info script]]] flat_load.tcl]

set sdc [input_file SDC]
set mode [file rootname [file tail $sdc]]
set limit [setting SKEW_LIMIT_PS]
set insertion_limit [setting INSERTION_LIMIT_PS]
foreach value [list $limit $insertion_limit] {
  if {![string is double -strict $value]} {
    error "clock bounds must be numbers: $limit, $insertion_limit"
  }
}
# Skew takes the clock network's own delays, also before a tree is built.
set env(CLOCKS) propagated
read_parasitics
read_mode $sdc

proc partition_of {pin} {
  if {[regexp {^([^/]+)/.*/} [get_full_name $pin] -> prefix]} {
    return $prefix
  }
  return top
}

# Late arrival of the edge that a sink uses, in ps from the clock's source edge.
proc sink_arrival {pin edge} {
  set arrival [get_property $pin arrival_max_$edge]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    return ""
  }
  return $arrival
}

# sinks of each clock
# Flip-flops of both edges and the SRAM clock pins are sinks. Lockup latches and clock gates are
# left out, because the tree does not balance them.
set sinks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {option edge} {-rise_clock rise -fall_clock fall} {
    foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] is_clock_gate]} continue
      # a register behind the clock mux is listed under both of its clocks, and is the sink of
      # the one that the mode selects
      if {$name ni [lmap reaching [get_property $pin clocks] {get_name $reaching}]} continue
      dict set sinks $name [get_full_name $pin] [list $pin $edge]
    }
  }
}
set macro_pins 0
foreach macro [get_cells -hierarchical -filter "is_memory == 1"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {![get_property $pin is_clock]} continue
    incr macro_pins
    foreach clock [get_property $pin clocks] {
      dict set sinks [get_name $clock] [get_full_name $pin] [list $pin rise]
    }
  }
}

# every register and SRAM clock pin must be reached by a clock
set unreached {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_clock_gate]} continue
  if {![llength [get_property $pin clocks]]} {
    lappend unreached [get_full_name $pin]
  }
}
foreach macro [get_cells -hierarchical -filter "is_memory == 1"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin is_clock] && ![llength [get_property $pin clocks]]} {
      lappend unreached [get_full_name $pin]
    }
  }
}

set lines {}
set faults {}
if {[llength $unreached]} {
  lappend faults "[llength $unreached] register or SRAM clock pins reached by no clock, such as [lrange $unreached 0 2]"
}
if {![dict exists $sinks clk]} {
  lappend faults "clk reaches no sink"
}
if {$macro_pins != 26} {
  lappend faults "$macro_pins SRAM clock pins, not 26"
}

dict for {clock pins} $sinks {
  set arrivals {}
  set named {}
  set missing {}
  dict for {name entry} $pins {
    lassign $entry pin edge
    set arrival [sink_arrival $pin $edge]
    if {$arrival eq ""} {
      lappend missing $name
      continue
    }
    dict lappend arrivals all $arrival
    dict lappend arrivals [partition_of $pin] $arrival
    dict lappend named [partition_of $pin] [list $arrival $name]
  }
  if {[llength $missing]} {
    lappend faults "$clock: [llength $missing] sinks without an arrival, such as [lrange $missing 0 2]"
    continue
  }
  dict for {part values} $arrivals {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend lines [format "%-5s %-9s %6d sinks  insertion %8.1f to %8.1f ps, mean %8.1f  skew %8.1f ps" \
      $clock $part [llength $values] $low $high $mean [expr {$high - $low}]]
  }
  if {$clock eq "clk"} {
    # the top's earliest and latest sinks, by name
    set ranked [lsort -real -index 0 [dict get $named top]]
    foreach item [concat [lrange $ranked 0 7] [lrange $ranked end-2 end]] {
      lappend lines [format "      top sink %8.1f ps  %s" {*}$item]
    }
    foreach slice $slice_instances {
      if {![dict exists $arrivals $slice]} {
        lappend faults "clk reaches no sink in $slice"
      }
    }
    set values [dict get $arrivals all]
    set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    if {$skew > $limit} {
      lappend faults [format "clk skew %.1f ps over %s ps" $skew $limit]
    }
    if {[tcl::mathfunc::max {*}$values] > $insertion_limit} {
      lappend faults [format "clk insertion %.1f ps over %s ps" [tcl::mathfunc::max {*}$values] $insertion_limit]
    }
  }
}
lappend lines "bounds on clk across both levels: skew $limit ps, insertion $insertion_limit ps"

# register pairs joined by a path, with uncertainty and pessimism removal
report_clock_skew -setup
report_clock_skew -hold

set report "clock skew, $mode mode, $corner, [llength $slice_instances] slices and the top\n[join $lines \n]"
puts $report
set channel [open [setting RESULT] w]
puts $channel $report
close $channel
if {[llength $faults]} {
  error "clock skew: [join $faults {; }]"
}
