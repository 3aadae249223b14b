# environment: that of flat_load.tcl and RESULT
source [file join [file dirname [file normalize [info script]]] flat_load.tcl]

set block [ord::get_db_block]
set chains 16
set chains_per_slice 4
set spread_limit 0.05

# The net that a pin of a slice instance stands on in the flat netlist.
proc boundary_net {inst pin} {
  set found [get_pins -quiet "$inst/$pin"]
  if {$found eq ""} {
    error "no pin $inst/$pin"
  }
  set net [get_nets -quiet -of_objects $found]
  if {$net eq "" || [$::block findNet [get_full_name $net]] eq "NULL"} {
    error "pin $inst/$pin is on no net of the flat netlist"
  }
  return [get_full_name $net]
}

# The chain elements that one net feeds: a scan flip-flop through SI, a lockup latch through D,
# or the scan output, passing through buffers and inverters.
proc next_steps {net index} {
  set steps {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        lappend steps [list end $net NULL]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        set output [$inst findITerm QN]
        if {$output eq "NULL"} {
          set output [$inst findITerm Q]
        }
        lappend steps [list flop [$output getNet] $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend steps [list latch [[$inst findITerm Q] getNet] $inst]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  return [list $steps [dict keys $seen]]
}

proc partition_of {inst} {
  if {[regexp {^([^/]+)/} [$inst getName] -> prefix]} {
    return $prefix
  }
  return top
}

# chains
# Chain k runs from scan_in[k] through its top segment, then through chain k mod 4 of slice
# k/4, to scan_out[k].
set lengths {}
set faults {}
set report {}
for {set index 0} {$index < $chains} {incr index} {
  set slice [lindex $slice_instances [expr {$index / $chains_per_slice}]]
  set slice_chain [expr {$index % $chains_per_slice}]
  set entry [boundary_net $slice "scan_in\[$slice_chain\]"]
  set exit [boundary_net $slice "scan_out\[$slice_chain\]"]
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    error "no port scan_in\[$index\]"
  }

  set net [$port getNet]
  set counts [dict create top 0]
  set latches 0
  set visited {}
  set state "no end"
  for {set step 0} {$step < 100000} {incr step} {
    lassign [next_steps $net $index] steps nets
    foreach name $nets {
      dict set visited $name $step
    }
    if {[llength $steps] != 1} {
      set state "[llength $steps] ways on from net [$net getName]"
      break
    }
    lassign [lindex $steps 0] kind net inst
    if {$kind eq "end"} {
      set state ok
      break
    }
    if {$kind eq "latch"} {
      incr latches
    } else {
      dict incr counts [partition_of $inst]
    }
  }

  set length [tcl::mathop::+ {*}[dict values $counts]]
  set slice_flops [expr {[dict exists $counts $slice] ? [dict get $counts $slice] : 0}]
  set others [dict keys [dict remove $counts top $slice]]
  if {$state ne "ok"} {
    lappend faults "chain $index: $state after $length flip-flops"
  } elseif {![dict exists $visited $entry] || ![dict exists $visited $exit]
            || [dict get $visited $entry] > [dict get $visited $exit]} {
    lappend faults "chain $index does not pass $slice scan_in\[$slice_chain\] to scan_out\[$slice_chain\]"
  } elseif {[llength $others]} {
    lappend faults "chain $index also runs through $others"
  } elseif {[dict get $counts top] == 0 || $slice_flops == 0} {
    lappend faults "chain $index has [dict get $counts top] top and $slice_flops slice flip-flops"
  }
  lappend lengths $length
  lappend report [format "chain %2d  top %4d  %s chain %d  %4d  latches %d  total %4d  %s" \
    $index [dict get $counts top] $slice $slice_chain $slice_flops $latches $length $state]
}

# every scan flip-flop on a chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained [tcl::mathop::+ {*}$lengths]
if {$chained != $scan_flops} {
  lappend faults "[expr {$scan_flops - $chained}] of $scan_flops scan flip-flops are on no chain"
}

puts [join $report \n]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {$shortest > 0 ? double($longest - $shortest) / $shortest : 1.0}]
set line [format "chains: %d, flip-flops per chain %d to %d, spread %.2f%% of the shortest (limit %.0f%%)" \
  $chains $shortest $longest [expr {100 * $spread}] [expr {100 * $spread_limit}]]
puts $line
set channel [open [setting RESULT] w]
puts $channel [join $report \n]
puts $channel $line
close $channel

if {[llength $faults]} {
  error "broken chains: [join $faults {; }]"
}
if {$spread > $spread_limit} {
  error "chain lengths differ by more than [expr {100 * $spread_limit}]%"
}
