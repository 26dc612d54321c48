# Port placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set spine_bottom $::env(PARTITION_HEIGHT)
set spine_top [expr {$die_height - $::env(PARTITION_HEIGHT)}]
set channel_left $::env(PARTITION_WIDTH)
set channel_right [expr {$die_width - $::env(PARTITION_WIDTH)}]

# Keep the spine ports 10 um clear of the partition corners
set low [expr {$spine_bottom + 10}]
set high [expr {$spine_top - 10}]

# Header and pass-through input on the west
set_io_pin_constraint -region left:$low-$high -pin_names [get_ports {hdr_* pt_in*}]

# Results and pass-through output on the east
set_io_pin_constraint -region right:$low-$high -pin_names [get_ports {res_* pt_out*}]

# Clock at the middle of the south channel, where the clock trunk starts
set middle [expr {round(($channel_left + $channel_right) / 2 / 0.48) * 0.48}]
place_pin -pin_name clk -layer Metal4 -location [list $middle 0] -pin_size {0.2 1.0} -force_to_die_boundary

# Reset and test ports beside it in the channel
set_io_pin_constraint -region bottom:[expr {$channel_left + 1}]-[expr {$channel_right - 1}] \
  -pin_names [get_ports {rst_n scan_en test_mode scan_in* scan_out*}]
