source [file join [file dirname [file normalize [info script]]] load.tcl]

open_stage 1_floorplan

# taps
# Rows stop a halo short of each SRAM, and every row gets end caps and taps 25 um apart, so
# no cell is more than about 13 um from a tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cell grid
# Rails on M1 and M2, upright straps on M5 over the logic column and the SRAMs, and level straps
# on M6 that carry the block's supply pins for the top's M7 straps.
define_pdn_grid -name core -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.62
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# sram grid
# The SRAMs bring their supply up on level M4 bars, which the M5 straps cross.
define_pdn_grid -name srams -macro -cells $srams -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
check_supplies

save_stage 2_power
