source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $flow eco_load.tcl]

# netlist diff of the synthesized netlists of 1.0 and of the ECO
# The 1.0 driver of each net that the patch reads or takes over is written too, because the
# layout stage finds the net through it.
set old_netlist $env(OLD_NETLIST)
set new_netlist $env(NEW_NETLIST)
set output $env(OUTPUT)

read_layouts
read_views SS
read_verilog $old_netlist
link_design $design
set block [ord::get_db_block]

proc signal_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      dict set pins [list [$inst getName] [[$iterm getMTerm] getName]] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return $pins
}

# drivers of the 1.0 nets
set drivers {}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set driver [list cell [$inst getName] [[$iterm getMTerm] getName] $master]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend driver [[[$inst findITerm A] getNet] getName]
      }
      dict set drivers [$net getName] $driver
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      dict set drivers [$net getName] [list port [$bterm getName]]
    }
  }
}
set old_pins [signal_pins]
set old_masters {}
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
}

set changed_nets [netlist_patch $new_netlist]

set lines {}
set added 0
set removed 0
set new_pins [signal_pins]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_masters $name]} {
    lappend lines [list add $name [[$inst getMaster] getName]]
    incr added
  }
}
dict for {name master} $old_masters {
  if {[$block findInst $name] eq "NULL"} {
    lappend lines [list remove $name $master]
    incr removed
  }
}

# pins of added cells, and pins of kept cells that change nets
set touched {}
dict for {key net} $new_pins {
  lassign $key name pin
  if {[dict exists $old_pins $key] && [dict get $old_pins $key] eq $net} continue
  lappend lines [list pin $name $pin $net]
  lappend touched $net
  if {[dict exists $old_pins $key]} {
    lappend touched [dict get $old_pins $key]
  }
}
dict for {key net} $old_pins {
  lassign $key name pin
  if {[dict exists $new_pins $key]} continue
  lappend touched $net
}
# A buffer or inverter that drives such a net may have been taken out by repair in the layout,
# so the driver of its input is written too, back to the first other cell.
set pending [lsort -unique $touched]
set written {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "" || $net in $written || ![dict exists $drivers $net]} continue
  lappend written $net
  set driver [dict get $drivers $net]
  lappend lines [list driver $net {*}$driver]
  if {[llength $driver] == 5} {
    lappend pending [lindex $driver 4]
  }
}

set file [open $output w]
puts $file "# written by flow/eco1_diff.tcl from $old_netlist and $new_netlist"
foreach line $lines {
  puts $file $line
}
close $file
puts "netlist diff: $added cells added, $removed removed, $changed_nets nets with other pins"
