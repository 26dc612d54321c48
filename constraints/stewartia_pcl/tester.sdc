# STEWARTIA-PCL top, port delays at the tester

# every port but the clock
set tester_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$from_clock -max 8.0 $tester_inputs
set_input_delay {*}$from_clock -min 0.0 $tester_inputs
set_output_delay {*}$from_clock -max 8.0 [all_outputs]
set_output_delay {*}$from_clock -min 0.0 [all_outputs]
