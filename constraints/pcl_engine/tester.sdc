# Engine partition, test pins in scan modes

# reset and test pins, wired from the top's south pins
# The tester's 8 ns at the top, and up to 1.5 ns of wire from the south pins.
set test_inputs [get_ports {rst_n scan_in[*] scan_en test_mode}]
set_input_delay {*}$from_clock -max 9.5 $test_inputs
set_input_delay {*}$from_clock -min 0.0 $test_inputs
set_output_delay {*}$from_clock -max 9.5 [get_ports {scan_out[*]}]
set_output_delay {*}$from_clock -min 0.0 [get_ports {scan_out[*]}]
