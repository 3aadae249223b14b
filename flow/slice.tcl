# views
set srams {fakeram_256x128 fakeram7_64x28}
set blocks {}
set sdc constraints/slice_func.sdc

# floorplan
set utilization 0.54
# routed cell area over the scan netlist's: repair, the clock tree and hold buffers added 9.5%
# at a 67.716 um core (run 13's trial) and 12.5% at 67.5 um (run 16)
set routed_growth 1.12
set edge_strip 5.13
set core_height 178.2
set tag_gap 2.7
set least_core_width 59.4
set side_inset 0.216
set macro_halo 1.08
set macro_orientations {R0 MY}
set pin_side bottom
set pin_layers {M3 M5}

# scan
set scan_chains 4
set clock_ports {clk}
set unscanned_clocks {}

# power
set power_pin_layer M6

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# placement
set place_density 0.62

# clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 30
set clock_max_skew 30
set clock_tree_options {-max_slew 45}
set hold_margin 10
# hold slack that the routed ECO aims at, one corner at a time
set eco_hold_margin 5
# the scan mode whose hold the routed ECO repairs at FF, beside the functional one
set eco_scan_sdc constraints/slice_shift.sdc
# slew kept in hand by the routed ECO's repair of limits, in percent
set eco_slew_margin 10

proc clock_tree_hook {} {}
proc route_hook {} {}
