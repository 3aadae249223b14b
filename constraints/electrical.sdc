# port drivers and loads
# The block views of a hardened level are written with port_drivers set to 0, because a driver
# cell on the clock port would be counted into every arc of the view.
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
# A slice's outputs cross the band to the top's logic, so they are sized for the wire: at 5 fF
# they drove 56 fF at the top with 562 ps from the clock (run 07).
if {![info exists output_load]} {
  set output_load 5
}
set_load $output_load [all_outputs]
