# top module, constraints, output folder, black boxes, sources
lassign $argv top sdc results boxes
set sources [lrange $argv 4 end]
set platform $env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]
set_thread_count $threads

# slow corner cells, every threshold, then the macros
set libs {}
foreach vt {R L SL} flavour {RVT LVT SLVT} {
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_64x28 fakeram_256x64 fakeram7_64x256} {
  lappend libs $platform/lib/NLDM/$macro.lib
}
foreach box $boxes {
  lappend libs $env(BLOCK_VIEWS)/${box}_SS.lib
}
read_liberty $libs
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Only flip-flops with a scan twin of the same size may be used, because layout swaps them to
# SDFH and SDFL cells. DFFHQx4 and DFFLQx4 have none.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHLx* DLLx*}

# registers kept under their source names for the rtl and equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units are optimised across their borders and then grouped back, so the cells can be counted
# by unit while the netlist is written flat with each cell's name starting with its unit.
set_keep_hierarchy -all -across

foreach box $boxes {
  read_rtl -blackbox $box
}
read_rtl -top $top $sources
link_design

read_sdc -read_dir /opt/signoff $sdc

file mkdir $results $results/stages
synthesize -stages $results/stages
write_netlist -flat -paths $results/synth.v

report_results
stat
report_design_area

# threshold shares
set flavours {}
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> flavour]} {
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
