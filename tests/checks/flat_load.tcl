# environment: DESIGN (sac_top), RESULTS, PLATFORM_DIR, CORNER, TOP_NETLIST, SLICE_NETLIST,
# and for timing TOP_SPEF, SLICE_SPEF, SDC and CLOCKS (propagated or ideal)
source [file join [file dirname [file normalize [info script]]] .. .. flow load.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path] || [file size $path] == 0} {
    error "$name: no file $path"
  }
  return $path
}

# top and slice netlists
# Every SRAM type of both levels is read, and no slice view, so the slice instances link to
# the slice netlist and the design is flat.
set corner [setting CORNER]
set srams {fakeram_256x64 fakeram7_64x256 fakeram_256x128 fakeram7_64x28}
set blocks {}
read_layouts
read_views $corner
read_verilog [input_file SLICE_NETLIST]
read_verilog [input_file TOP_NETLIST]
link_design -hier sac_top

set slice_instances {}
foreach inst [get_cells -hierarchical *] {
  set name [get_full_name $inst]
  if {[regexp {^([^/]+)/} $name -> prefix]} {
    dict set slice_instances $prefix 1
  }
}
set slice_instances [lsort -dictionary [dict keys $slice_instances]]
if {[llength $slice_instances] != 4} {
  error "expected four slice instances, found: $slice_instances"
}
puts "slices: $slice_instances"

# parasitics
# The slice file is read once for each copy, under its instance.
proc read_parasitics {} {
  read_spef [input_file TOP_SPEF]
  set slice [input_file SLICE_SPEF]
  foreach inst $::slice_instances {
    read_spef -path $inst $slice
  }
  # Drivers without loads carry no wire in the estimate, and tie cells hold constants, so
  # neither counts.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    error "parasitic annotation report not understood"
  }
  set loaded {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "unannotated driver $name not found"
    }
    if {[get_cells -quiet -of_objects $pin] ne ""
        && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    }
  }
  puts "parasitics: $count drivers unannotated, [llength $loaded] of them with loads"
  if {[llength $loaded]} {
    error "[llength $loaded] loaded drivers have no parasitics, such as [lrange $loaded 0 4]"
  }
}

# constraints of one mode
# The slice SRAMs take the same typical-view derate in the flat design as in the slice's own
# constraints, which the top's do not carry.
proc read_mode {sdc} {
  set clocks [setting CLOCKS]
  if {$clocks ni {propagated ideal}} {
    error "CLOCKS must be propagated or ideal, not $clocks"
  }
  set ::clock_tree_built [expr {$clocks eq "propagated"}]
  read_constraints $sdc
  source [file join $::flow .. constraints srams_slice.sdc]
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
