# environment: SIDE (flat or model), SDC, CORNER, RESULT, RESULTS, PLATFORM_DIR; for the flat
# side those of flat_load.tcl, for the model side MODEL_LIBERTY and MODEL_LEF (the top's views)
# and TOP_NETLIST (for the port list)
set checks [file dirname [file normalize [info script]]]
foreach name {SIDE SDC CORNER RESULT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    error "$name is not set"
  }
}
set side $env(SIDE)
set mode_sdc $env(SDC)
set mode [file rootname [file tail $mode_sdc]]
if {$side eq "flat"} {
  source [file join $checks flat_load.tcl]
} else {
  source [file join $checks .. .. flow load.tcl]
}
foreach name [list SDC MODEL_LIBERTY MODEL_LEF TOP_NETLIST] {
  if {[info exists env($name)] && $env($name) ne "" && ![file isfile $env($name)]} {
    error "$name: no file $env($name)"
  }
}

# Both sides read the mode's constraints without port drivers, as the model was written, and
# with the port budgets taken from the clock edge at the clock port, not from the register
# nearest the mean arrival, which only the flat side has. The clocks are propagated after
# reading, so the ports see the insertion delay on both sides.
# An input bounded by a maximum delay without the clock's latency (the resets' wire budgets)
# has no such arc in a model, whose setup arcs take the insertion delay off, so those inputs
# are noted and their setup is left to the constraints.
set latency_free {}
proc note_max_delay {args} {
  set from [lsearch -exact $args -from]
  if {"-ignore_clock_latency" in $args && $from >= 0} {
    set inputs [all_inputs]
    foreach object [lindex $args $from+1] {
      if {$object in $inputs} {
        lappend ::latency_free [get_full_name $object]
      }
    }
  }
  uplevel 1 [list ::sdc_set_max_delay {*}$args]
}

proc read_ports_mode {sdc} {
  set ::clock_tree_built 0
  set ::port_drivers 0
  rename ::set_max_delay ::sdc_set_max_delay
  interp alias {} ::set_max_delay {} note_max_delay
  set failed [catch {read_constraints $sdc} message]
  interp alias {} ::set_max_delay {}
  rename ::sdc_set_max_delay ::set_max_delay
  if {$failed} {
    error $message
  }
  set_propagated_clock [all_clocks]
}

switch $side {
  flat {
    read_parasitics
    read_ports_mode $mode_sdc
    source [file join $flow .. constraints srams_slice.sdc]
  }
  model {
    # the model in a wrapper with the top's ports, and the kit's cells for the port drivers
    set corner $env(CORNER)
    set srams {fakeram_256x64 fakeram7_64x256}
    set blocks {}
    read_layouts
    read_lef $env(MODEL_LEF)
    read_views $corner
    read_liberty $env(MODEL_LIBERTY)
    set netlist [open $env(TOP_NETLIST)]
    set declarations {}
    set names {}
    while {[gets $netlist line] >= 0} {
      if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
        lappend declarations "  $direction $range$name;"
        lappend names $name
      } elseif {[llength $names] && [regexp {^\s*wire\s} $line]} {
        break
      }
    }
    close $netlist
    if {![llength $names]} {
      error "no port declarations in $env(TOP_NETLIST)"
    }
    set wrapper [file join $results sac_top_model.v]
    set channel [open $wrapper w]
    puts $channel "module sac_top_model ([join $names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  sac_top u_model ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design sac_top_model
    read_ports_mode $mode_sdc
  }
  default {
    error "SIDE must be flat or model, not $side"
  }
}

# worst slack of each port, in ps, over every clock
proc port_slack {port direction delay} {
  set worst ""
  foreach path [find_timing_paths -$direction $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      error "slack of [get_full_name $port] not understood: $slack"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return -
  }
  return [format %.1f $worst]
}

set lines {}
set timed 0
foreach {ports direction} [list [all_inputs -no_clocks] from [all_outputs] to] {
  foreach port $ports {
    set setup [port_slack $port $direction max]
    set hold [port_slack $port $direction min]
    if {$setup ne "-" || $hold ne "-"} {
      incr timed
    }
    lappend lines "[get_full_name $port] $setup $hold"
  }
}
if {!$timed} {
  error "$side $mode $corner: no port is timed"
}
set channel [open $env(RESULT) w]
puts $channel "ports $side $mode $corner"
puts $channel "latency_free [lsort -unique $latency_free]"
puts $channel [join [lsort -dictionary $lines] \n]
close $channel
puts "$side $mode $corner: [llength $lines] ports, $timed of them timed"
