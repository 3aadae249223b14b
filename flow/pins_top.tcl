# top ports
# Lookup and doorbell enter on the west edge and the context leaves on the east edge, both
# inside the band. APB, TAP and their clocks and resets sit on the south edge west of the
# keep-out, and the core clock, reset and scan ports east of the fill buffer, at the middle of
# the band, since from the west a chain's end missed shift timing by 28.5 ps (run 08). AXI
# comes in on the north edge on M7, which the slices leave free, in one stretch at the middle of
# the die, above the AXI manager and the fill buffer.
proc constrain_ports {} {
  global band_top keep_out die_width die_height
  set low 2.0
  set high [expr {$band_top - 2.0}]
  set_io_pin_constraint -pin_names [get_ports {lkp_* db_*}] -region left:$low-$high
  set_io_pin_constraint -pin_names [get_ports {ctx_*}] -region right:$low-$high
  set_io_pin_constraint -pin_names [get_ports {apb_* jtag_* pclk presetn tck trst_n}] \
    -region bottom:$low-[expr {[lindex $keep_out 0] - 2.0}]
  set fill_east [ord::dbu_to_microns [[[lindex [instances_of fakeram7_64x256] 0] getBBox] xMax]]
  set_io_pin_constraint -pin_names [get_ports {clk rst_n}] \
    -region bottom:[expr {$fill_east + 2.0}]-[expr {$fill_east + 10.0}]
  set_io_pin_constraint -pin_names [get_ports scan_*] \
    -region bottom:[expr {$fill_east + 12.0}]-[expr {$fill_east + 60.0}]

  # Over the slices only M7 is free, so each AXI wire runs straight down its own track. No pin
  # stands within a gcell (0.6 um) of an M7 strap pair, where it would have to jog sideways.
  set axi [lsort -dictionary [lmap port [get_ports axi_*] {get_full_name $port}]]
  lassign $::m7_straps offset width spacing strap_pitch
  set pair_low [expr {$offset - 0.6}]
  set pair_high [expr {$offset + 2 * $width + $spacing + 0.6}]
  set pitch 0.192
  set free_share [expr {1.0 - ($pair_high - $pair_low) / $strap_pitch}]
  set span [expr {[llength $axi] * $pitch / $free_share}]
  set x [expr {round(($die_width - $span) / 2 / 0.064) * 0.064 + 0.016}]
  foreach port $axi {
    while {fmod($x - $pair_low, $strap_pitch) < $pair_high - $pair_low} {
      set x [expr {$x + $pitch}]
    }
    place_pin -pin_name $port -layer M7 -location [list $x [expr {$die_height - 0.1}]] -pin_size {0.032 0.2}
    set x [expr {$x + $pitch}]
  }
}

proc place_ports {} {
  place_pins -hor_layers {M4 M6} -ver_layers M5
}
