# tap, south edge
set tap_inputs [get_ports {jtag_tms jtag_tdi}]
set tap_outputs [get_ports jtag_tdo]

set_input_delay {*}$tap_clock -max 8000 $tap_inputs
set_input_delay {*}$tap_clock -min 0 $tap_inputs
set_output_delay {*}$tap_clock -max 8000 $tap_outputs
set_output_delay {*}$tap_clock -min 0 $tap_outputs
