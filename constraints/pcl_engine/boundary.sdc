# Engine partition, ports toward the top

# Each of these ports has a register on both sides, one in the top's spine and one at
# the partition edge, and 7.69 - 0.25 = 7.44 ns between them. The top's side needs
# about 1.9 ns (clock to Q, up to 2.5 mm of repeated wire at 0.45 ns/mm, 0.3 ns of
# register offset from the mean, derate) and the engine's side about 1.0 ns (port
# buffer, setup of a scan flop, offset, derate). The spare 4.5 ns is split evenly,
# which gives 4.2 ns outside and leaves the engine 3.24 ns. A ring hop between two
# engines at full budget then still has 0.96 ns, about 2 mm of wire, between the pins.
# The wires are the same in every mode, so these budgets do not follow the period.

# keys from the issue stage
set key [get_ports {key_valid key_cfg key_data[*]}]
set_input_delay {*}$from_clock -max 4.2 $key
set_input_delay {*}$from_clock -min 0.0 $key

# ring in, from the top or the previous engine
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$from_clock -max 4.2 $ring_in
set_input_delay {*}$from_clock -min 0.0 $ring_in

# ring out, to the next engine or the top
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$from_clock -max 4.2 $ring_out
set_output_delay {*}$from_clock -min 0.0 $ring_out

# results to the merge
set result [get_ports {result_valid result_hit result_rule[*] result_data[*]}]
set_output_delay {*}$from_clock -max 4.2 $result
set_output_delay {*}$from_clock -min 0.0 $result
