# STEWARTIA-PCL top, functional mode

set clock_period 7.69
set test_mode_value 0
set scan_en_value 0
source [file join [file dirname [info script]] common.sdc]

# header window, west
set header [get_ports {hdr_valid hdr_type[*] hdr_tag[*] hdr_data[*]}]
set_input_delay {*}$from_clock -max 3.1 $header
set_input_delay {*}$from_clock -min 0.0 $header

# pass-through from the MAC cluster, west
set_input_delay {*}$from_clock -max 4.2 [get_ports {pt_in[*]}]
set_input_delay {*}$from_clock -min 0.0 [get_ports {pt_in[*]}]

# results, east
set result [get_ports {res_valid res_type[*] res_tag[*] res_action[*]}]
set_output_delay {*}$from_clock -max 3.5 $result
set_output_delay {*}$from_clock -min 0.0 $result

# pass-through to the traffic manager, east
set_output_delay {*}$from_clock -max 3.8 [get_ports {pt_out[*]}]
set_output_delay {*}$from_clock -min 0.0 [get_ports {pt_out[*]}]

# test pins, south
# The tester is idle in this mode. Its pins take the header and result budgets,
# so that the chain ends stay timed without an exception.
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$from_clock -max 3.1 $test_inputs
set_input_delay {*}$from_clock -min 0.0 $test_inputs
set_output_delay {*}$from_clock -max 3.5 [get_ports {scan_out[*]}]
set_output_delay {*}$from_clock -min 0.0 [get_ports {scan_out[*]}]

# reset, south
# rst_n is asynchronous at the pin and reaches only the first synchronizer flop here.
# Bound that wire to one period and leave its hold unchecked.
set_max_delay 7.69 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
