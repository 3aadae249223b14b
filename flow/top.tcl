# views
set srams {fakeram_256x64 fakeram7_64x256}
set blocks {sac_slice}
set sdc constraints/func.sdc

# floorplan
set aspect 1.4
set channel_width 12.0
set slice_step 0.432
# the band only bounds the outline if the slice row is short; 70 um holds its cells at about 35%
set least_band 70.0
set least_edge_margin 2.7
set keep_out {80.0 0.0 120.0 40.0}
set macro_halo 1.08
set sram_gap 10.8
set macro_orientations {R0 MX MY}

# scan
set scan_chains 16
set clock_ports {clk pclk tck}
set unscanned_clocks {tck}

# power
set power_pin_layer M9
# M7 straps, a VDD and VSS pair every pitch: offset, width, spacing, pitch
# No pair stands over a slice's west or east edge, where run 19's pairs crossing slice 0's west
# edge and three more edges took the ends of M6 shapes with via arrays 8 nm apart. The slices'
# edges fall at 1.404 to 4.32 um past a multiple of 5.4 um, so the pairs (1.632 um) start 4.752
# um past one, at least 0.42 um clear of every edge.
set m7_straps {4.752 0.544 0.544 5.4}
# two M9 pairs every 50 um, so that each bump lands on two straps of its rail
set m9_offsets {21.5 28.5}
set bump_pitch 50.0
set bump_pad 10.0
set bump_feed_step 2.0

# detailed placement
# The slice's one input that meets logic, op_valid, passes sign-off's port check. A buffer on it
# moved the slice's placement, and its drop rose to 0.71% at the SRAM clock buffers beside the
# west SRAM column (run 14), so only the top buffers such inputs.
set buffer_logic_inputs 1

# routing
# The global route leaves a few hundred tracks of overflow, scattered along the slices' south
# edges and the AXI pins (run 07), which the detailed router takes up.
set global_route_options {-allow_congestion}
set signal_layers M2-M7
set clock_layers M4-M7
set keep_out_layers {M1 M2 M3 M4 M5 M6 M7}

# placement
set place_density 0.45

# clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 30
set clock_max_skew 30
set clock_tree_options {-max_slew 45}
set hold_margin 10
# hold slack that the routed ECO aims at, one corner at a time
set eco_hold_margin 5
# the scan mode whose hold the routed ECO repairs at FF, beside the functional one
set eco_scan_sdc constraints/shift.sdc
# slew kept in hand by the routed ECO's repair of limits, in percent
set eco_slew_margin 10

proc clock_tree_hook {} {}

# The scan wires cross their slice on M7 for about 178 um, as the AXI wires did in run 10,
# where three of them on neighbouring tracks loaded their ports with 48.2 and 48.9 fF against a
# median of 20.3 fF and saw 0.349 and 0.346 ns of slew at SS against 0.32. Twice the spacing on
# M7 keeps a free track beside each of them.
proc route_hook {} {
  create_ndr -name wide_spacing -spacing {M7 *2}
  set count 0
  foreach port [concat [get_ports scan_in*] [get_ports scan_out*]] {
    set net [get_nets -quiet -of_objects $port]
    if {![llength $net]} continue
    assign_ndr -ndr wide_spacing -net [get_full_name $net]
    incr count
  }
  puts "route_hook: $count scan nets with double spacing on M7"
}
