# slice port budgets
# The slice has no budgets of its own. Its inputs are launched by top registers in the band and
# its outputs are captured there, so each budget is the top's share of the cycle: clock to output
# (about 50 ps), the repeated wire across the band and up to the slice's south edge (up to 230 um
# from the band centre, about 1.1 ps/um on M5 and M6 at SS), and the capturing setup.

# ops and reports, to and from intake in the band centre
set intake_inputs [get_ports {rst op_valid op_kind[*] op_set[*] op_tag[*] op_len[*] op_ctag[*] op_ref[*] op_lock op_unlock cache_clear}]
set intake_outputs [get_ports {rpt_*}]

set_input_delay {*}$core_clock -max 400 $intake_inputs
set_input_delay {*}$core_clock -min 0 $intake_inputs
set_output_delay {*}$core_clock -max 400 $intake_outputs
set_output_delay {*}$core_clock -min 0 $intake_outputs

# fill bus
# The fill buffer's read data (240 ps at SS with its derate) drives the bus without a register.
set fill_inputs [get_ports {fill_data[*]}]

set_input_delay {*}$core_clock -max 550 $fill_inputs
set_input_delay {*}$core_clock -min 0 $fill_inputs

# responses, to the merge chain beside the slice
set response_outputs [get_ports {rsp_*}]

set_output_delay {*}$core_clock -max 300 $response_outputs
set_output_delay {*}$core_clock -min 0 $response_outputs

# write-back buffer, to and from the axi manager
set writeback_inputs [get_ports {wb_rd_valid wb_rd_entry[*] wb_rd_beat wb_issue_valid wb_issue_entry[*] wb_resp_valid wb_resp_entry[*] wb_resp_err wb_retry}]
set writeback_outputs [get_ports {wb_pending[*] wb_live[*] wb_failed[*] wb_rd_data[*] wb_rd_sa_high[*]}]

set_input_delay {*}$core_clock -max 400 $writeback_inputs
set_input_delay {*}$core_clock -min 0 $writeback_inputs
set_output_delay {*}$core_clock -max 400 $writeback_outputs
set_output_delay {*}$core_clock -min 0 $writeback_outputs

# bist broadcast and fail bits, registered at both ends
set bist_inputs [get_ports {bist_active bist_ce bist_we bist_addr[*] bist_data bist_cmp bist_exp}]
set bist_outputs [get_ports {bist_fail[*]}]

set_input_delay {*}$core_clock -max 400 $bist_inputs
set_input_delay {*}$core_clock -min 0 $bist_inputs
set_output_delay {*}$core_clock -max 400 $bist_outputs
set_output_delay {*}$core_clock -min 0 $bist_outputs
