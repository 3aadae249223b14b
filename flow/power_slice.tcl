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
# on M6 that carry the block's supply pins for the top's M7 straps. The M6 straps stand 2.7 um
# apart, so that each tag SRAM, only 6 um tall, meets two of them: with one it dropped 9.3 mV
# (run 06). M5 straps 2.7 um apart left 49 spacing faults among the M3 and M5 signal wires.
define_pdn_grid -name core -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.62

# logic row ends
# The regular M5 straps fall on the SRAMs' halos, which hold no rows, so the rows' ends beside
# the data SRAM columns were about 5 um from a strap that meets their rails. With the SRAMs'
# clock buffers placed there the slice dropped 0.71% against its 0.6% (run 14). A pair stands
# just inside each end.
set core_box [[ord::get_db_block] getCoreArea]
set logic_left 0
set logic_right [$core_box xMax]
foreach lane [instances_of fakeram_256x128] {
  set box [$lane getBBox]
  if {[$box xMin] - [$core_box xMin] < [$core_box xMax] - [$box xMax]} {
    set logic_left [expr {max($logic_left, [$box xMax])}]
  } else {
    set logic_right [expr {min($logic_right, [$box xMin])}]
  }
}
set end_inset [expr {$macro_halo + 0.216}]
set end_first [expr {[ord::dbu_to_microns [expr {$logic_left - [$core_box xMin]}]] + $end_inset}]
set end_pitch [expr {[ord::dbu_to_microns [expr {$logic_right - $logic_left}]] - 2 * $end_inset - 0.312}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -offset $end_first -pitch $end_pitch -number_of_straps 2

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# sram grids
# The SRAMs bring their supply up on level M4 bars, which the M5 straps cross. Over the tag
# SRAMs, M5 straps stand every 1.8 um, one of them over the middle, and meet the M6 straps
# directly, since with the core's straps alone a tag's current ran 1.5 um along its M4 bars
# to two M5 straps and dropped 7.2 mV (run 07); at 2.7 um it dropped 4.6 mV.
define_pdn_grid -name data_srams -macro -cells fakeram_256x128 -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid data_srams -layers {M4 M5}
define_pdn_grid -name tag_srams -macro -cells fakeram7_64x28 -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
set tag_width [ord::dbu_to_microns [[[lindex [instances_of fakeram7_64x28] 0] getMaster] getWidth]]
set tag_strap_pitch 1.8
add_pdn_stripe -grid tag_srams -layer M5 -width 0.12 -spacing 0.072 -pitch $tag_strap_pitch \
  -offset [expr {fmod($tag_width / 2 - 0.06, $tag_strap_pitch)}]
add_pdn_connect -grid tag_srams -layers {M4 M5}
add_pdn_connect -grid tag_srams -layers {M5 M6}

pdngen
check_supplies

save_stage 2_power
