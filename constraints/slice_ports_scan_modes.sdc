# every port on the tester, 4 ns as at the top
set tester_inputs [all_inputs -no_clocks]
set tester_outputs [all_outputs]

set_input_delay {*}$core_clock -max 4000 $tester_inputs
set_input_delay {*}$core_clock -min 0 $tester_inputs
set_output_delay {*}$core_clock -max 4000 $tester_outputs
set_output_delay {*}$core_clock -min 0 $tester_outputs
