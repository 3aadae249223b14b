# slice ports
# Every port faces the band on the south edge, one on each track of M3 and M5, since 1,246
# ports share 61 um. Their places along the edge follow the logic once it is placed.
proc constrain_ports {} {
  global pin_side
  set_io_pin_constraint -pin_names [get_ports *] -region $pin_side:*
}

proc place_ports {} {
  global pin_layers
  place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance 2 -min_distance_in_tracks
}
