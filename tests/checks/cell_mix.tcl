# environment: that of level_load.tcl and RESULT
source [file join [file dirname [file normalize [info script]]] level_load.tcl]

# The router's hold repair names each buffer that it inserts hold followed by a number, and
# later repairs keep the name when they resize it.
set figures [dict create cells 0 cell_area 0.0 hold_buffers 0 hold_area 0.0 slices 0]
foreach flavour {R L SL} {
  dict set figures $flavour 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "sac_slice"} {
    dict incr figures slices
    continue
  }
  if {[$master isBlock] || ![string match CORE* [$master getType]] || [physical_only $master]} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    error "[$inst getName] is a $name, of no known threshold"
  }
  set area [area_of $master]
  dict incr figures cells
  dict incr figures $flavour
  dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]] && [regexp {^(BUF|HB)} $name]} {
    dict incr figures hold_buffers
    dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
  }
}
if {[dict get $figures cells] == 0} {
  error "no cells in $database"
}

puts "cell mix of $design in [file tail $database]: $figures"
set channel [open $env(RESULT) w]
puts $channel [list $design $figures]
close $channel
