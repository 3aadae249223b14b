source [file join [file dirname [file normalize [info script]]] load.tcl]

open_stage 2_power
read_constraints $sdc

# scan flip-flops
# The kit's library has no scan replacement command, so each plain flip-flop is rebuilt as its
# scan twin of the same size and threshold under the same name. The scan input takes the data
# net until the chains are stitched, so the functional netlist is unchanged whatever scan_en is.
# Flip-flops on the tap's clock alone stay outside the chains.
set block [ord::get_db_block]
set database [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.*)$} [$master getName] -> edge size flavour]} continue
  set clocks [clock_sources [[$inst findITerm CLK] getNet]]
  if {[llength $clocks] == 1 && $clocks in $unscanned_clocks} continue
  set twin [$database findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set scan_flop [odb::dbInst_create $block $twin ${name}_scan]
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets D]
  incr swapped
}
global_connect
puts "scan: $swapped flip-flops swapped"

# flip-flops left plain
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF|^DHL|^DLL} [[$inst getMaster] getName]]} {
    lappend plain "[$inst getName] ([[$inst getMaster] getName])"
  }
}
puts "scan: [llength $plain] flip-flops left plain [lrange $plain 0 9]"

check_constraints
check_supplies
save_stage 3_scan
