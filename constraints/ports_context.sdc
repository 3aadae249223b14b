# context out, east edge
set east_inputs [get_ports ctx_ready]
set east_outputs [get_ports {ctx_valid ctx_tag[*] ctx_sa[*] ctx_status[*] ctx_data[*]}]

set_input_delay {*}$core_clock -max 450 $east_inputs
set_input_delay {*}$core_clock -min 0 $east_inputs
set_output_delay {*}$core_clock -max 450 $east_outputs
set_output_delay {*}$core_clock -min 0 $east_outputs
