# port drivers and loads
# The block views of a hardened level are written with port_drivers set to 0, because a driver
# cell on the clock port would be counted into every arc of the view.
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
