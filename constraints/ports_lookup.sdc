# lookup and doorbell, west edge
set west_inputs [get_ports {lkp_valid lkp_sa[*] lkp_len[*] lkp_tag[*] db_valid db_sa[*]}]
set west_outputs [get_ports {lkp_ready db_ready}]

set_input_delay {*}$core_clock -max 400 $west_inputs
set_input_delay {*}$core_clock -min 0 $west_inputs
set_output_delay {*}$core_clock -max 400 $west_outputs
set_output_delay {*}$core_clock -min 0 $west_outputs
