# scan ports in functional modes
# The tester owns these ports only in the scan modes. Here the inputs get the core budget, so
# that no endpoint is left open.
set scan_inputs [get_ports {scan_in[*] scan_en scan_mode}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay {*}$core_clock -max 400 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 400 $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs

# Each scan output is driven by a chain's lockup latch, which passes data on the falling edge
# and is read by the tester only while scan_en is high, so it has no functional timing.
set_false_path -to $scan_outputs
