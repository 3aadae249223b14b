# top ports
# Lookup and doorbell enter on the west edge and the context leaves on the east edge, both
# inside the band. AXI comes in on the north edge on M7 over the AXI manager and the fill
# buffer, with clk and rst_n at its middle, so that the clock tree starts at the band's centre.
# The scan pins of chains 4s to 4s+3 stand on M7 under slice s, the only layer that crosses it,
# and scan_en and scan_mode on M7 at the south end of the channel between slices 1 and 2, whose
# wires run up the channel to the band's centre. The APB and TAP pins with their clocks and
# resets stand in the strip between slice 0 and the keep-out, beside rows for their buffers.
proc strap_free_sites {low high pitch} {
  lassign $::m7_straps offset width spacing strap_pitch
  # no pin within 0.3 um of an M7 strap pair, where its wire would have to jog sideways
  set pair_low [expr {$offset - 0.3}]
  set pair_high [expr {$offset + 2 * $width + $spacing + 0.3}]
  set sites {}
  for {set x [expr {round($low / 0.064) * 0.064 + 0.016}]} {$x < $high} {set x [expr {$x + $pitch}]} {
    while {fmod($x - $pair_low, $strap_pitch) < $pair_high - $pair_low} {
      set x [expr {$x + 0.064}]
    }
    if {$x < $high} {
      lappend sites $x
    }
  }
  return $sites
}

proc constrain_ports {} {
  global band_bottom die_width die_height keep_out slices
  set low [expr {$band_bottom + 2.0}]
  set high [expr {$die_height - 2.0}]
  set_io_pin_constraint -pin_names [get_ports {lkp_* db_*}] -region left:$low-$high
  set_io_pin_constraint -pin_names [get_ports {ctx_*}] -region right:$low-$high
  set strip_low [expr {[ord::dbu_to_microns [[[lindex $slices 0] getBBox] xMax]] + 0.5}]
  set_io_pin_constraint -pin_names [get_ports {apb_* jtag_* pclk presetn tck trst_n}] \
    -region bottom:$strip_low-[expr {[lindex $keep_out 0] - 0.5}]

  # AXI, with the core's clock and reset at the middle
  set axi [lsort -dictionary [lmap port [get_ports axi_*] {get_full_name $port}]]
  set middle_ports {clk rst_n}
  set count [expr {[llength $axi] + [llength $middle_ports]}]
  set span [expr {$count * 0.128 * 1.8}]
  set sites [strap_free_sites [expr {($die_width - $span) / 2}] [expr {($die_width + $span) / 2}] 0.128]
  if {[llength $sites] < $count} {
    error "[llength $sites] sites on M7 for $count north pins"
  }
  set first [expr {([llength $sites] - $count) / 2}]
  set half [expr {[llength $axi] / 2}]
  set names [concat [lrange $axi 0 $half-1] $middle_ports [lrange $axi $half end]]
  foreach port $names x [lrange $sites $first [expr {$first + $count - 1}]] {
    place_pin -pin_name $port -layer M7 -location [list $x [expr {$die_height - 0.1}]] -pin_size {0.032 0.2}
  }

  # scan enables in the middle channel
  set west [ord::dbu_to_microns [[[lindex $slices 1] getBBox] xMax]]
  set east [ord::dbu_to_microns [[[lindex $slices 2] getBBox] xMin]]
  set centre [expr {($west + $east) / 2}]
  set sites [strap_free_sites [expr {$centre - 2.0}] [expr {$centre + 2.0}] 0.192]
  if {[llength $sites] < 2} {
    error "[llength $sites] sites on M7 in the channel between slices 1 and 2"
  }
  foreach port {scan_en scan_mode} x $sites {
    if {$port eq ""} break
    place_pin -pin_name $port -layer M7 -location [list $x 0.1] -pin_size {0.032 0.2}
  }

  # scan chains under their slices, three tracks apart for the wide spacing
  foreach slice $slices index {0 1 2 3} {
    set box [$slice getBBox]
    set centre [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}]
    set ports {}
    for {set chain [expr {4 * $index}]} {$chain < 4 * $index + 4} {incr chain} {
      lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set sites [strap_free_sites [expr {$centre - 4.0}] [expr {$centre + 4.0}] 0.192]
    if {[llength $sites] < [llength $ports]} {
      error "[llength $sites] sites on M7 under [$slice getName] for its scan pins"
    }
    foreach port $ports x $sites {
      if {$port eq ""} break
      place_pin -pin_name $port -layer M7 -location [list $x 0.1] -pin_size {0.032 0.2}
    }
  }
}

proc place_ports {} {
  place_pins -hor_layers {M4 M6} -ver_layers {M3 M5}
}
