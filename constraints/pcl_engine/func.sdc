# Engine partition, functional mode

set clock_period 7.69
set test_mode_value 0
set scan_en_value 0
source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] boundary.sdc]

# reset from the top's synchronizer register
set_input_delay {*}$from_clock -max 4.2 [get_ports rst_n]
set_input_delay {*}$from_clock -min 0.0 [get_ports rst_n]

# test pins, wired from the top's south pins
# The top gives them its header and result budgets, and the wire from the
# south pins adds up to 1.5 ns.
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$from_clock -max 4.6 $test_inputs
set_input_delay {*}$from_clock -min 0.0 $test_inputs
set_output_delay {*}$from_clock -max 5.0 [get_ports {scan_out[*]}]
set_output_delay {*}$from_clock -min 0.0 [get_ports {scan_out[*]}]
