# top ports
# Lookup and doorbell enter on the west edge and the context leaves on the east edge, both
# inside the band. APB, TAP, scan, clocks and resets sit on the south edge west of the
# keep-out. AXI comes in on the north edge on M7, which the slices leave free, in one stretch
# above the centre channel where the AXI manager and the fill buffer sit.
proc constrain_ports {} {
  global band_top keep_out die_width die_height
  set low 2.0
  set high [expr {$band_top - 2.0}]
  set_io_pin_constraint -pin_names [get_ports {lkp_* db_*}] -region left:$low-$high
  set_io_pin_constraint -pin_names [get_ports {ctx_*}] -region right:$low-$high
  set_io_pin_constraint -pin_names [get_ports {apb_* jtag_* scan_* clk rst_n pclk presetn tck trst_n}] \
    -region bottom:$low-[expr {[lindex $keep_out 0] - 2.0}]

  set axi [lsort -dictionary [lmap port [get_ports axi_*] {get_full_name $port}]]
  set pitch 0.128
  set x [expr {round(($die_width - [llength $axi] * $pitch) / 2 / 0.064) * 0.064 + 0.016}]
  foreach port $axi {
    place_pin -pin_name $port -layer M7 -location [list $x [expr {$die_height - 0.1}]] -pin_size {0.032 0.2}
    set x [expr {$x + $pitch}]
  }
}

proc place_ports {} {
  place_pins -hor_layers {M4 M6} -ver_layers M5
}
