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

# Split the spine's pin span in three bands: the pass-through in the middle,
# the header window below and above it
set band_bottom [expr {$low + ($high - $low) / 3.0}]
set band_top [expr {$high - ($high - $low) / 3.0}]

# Return the bits of a bus from low to high, since place_pins orders a group as listed
proc bus_bits { name low high } {
  set bits {}
  for { set bit $low } { $bit <= $high } { incr bit } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Run the pass-through along the middle band, in the same bit order on both
# edges. A group keeps to one layer, so each bus is split in two halves, one for
# Metal3 and one for Metal5.
foreach {low_bit high_bit} {0 131 132 263} {
  set_io_pin_constraint -region left:$band_bottom-$band_top \
    -pin_names [bus_bits pt_in $low_bit $high_bit] -group -order
  set_io_pin_constraint -region right:$band_bottom-$band_top \
    -pin_names [bus_bits pt_out $low_bit $high_bit] -group -order
}

# Header window in byte order below and above it on the west, two groups each side
set below_band "left:$low-[expr {$band_bottom - 1}]"
set above_band "left:[expr {$band_top + 1}]-$high"
set_io_pin_constraint -region $below_band -pin_names [bus_bits hdr_data 0 79] -group -order
set_io_pin_constraint -region $below_band -pin_names [bus_bits hdr_data 80 159] -group -order
set_io_pin_constraint -region $above_band -pin_names [bus_bits hdr_data 160 239] -group -order
set_io_pin_constraint -region $above_band \
  -pin_names [concat [bus_bits hdr_data 240 319] hdr_valid [bus_bits hdr_type 0 1] [bus_bits hdr_tag 0 7]] \
  -group -order

# Results above the pass-through on the east, beside the merge
set_io_pin_constraint -region right:[expr {$band_top + 1}]-$high \
  -pin_names [concat res_valid [bus_bits res_type 0 1] [bus_bits res_tag 0 7] [bus_bits res_action 0 63]] \
  -group -order

# Clock at the middle of the south channel, where the clock trunk starts
set middle [expr {round(($channel_left + $channel_right) / 2 / 0.48) * 0.48}]
place_pin -pin_name clk -layer Metal4 -location [list $middle 0] -pin_size {0.2 1.0} -force_to_die_boundary

# Reset and test ports beside clk in the south channel, on its vertical layers,
# kept one pin pitch clear of the partitions on either side. Their wires run up
# the channel to the spine, where the top's reset synchronizer and scan chain
# ends and the partitions' test pins beside their clk pins take them.
set test_left [expr {$channel_left + 1.92}]
set test_right [expr {$channel_right - 1.92}]
set_io_pin_constraint -region bottom:$test_left-$test_right \
  -pin_names [get_ports {rst_n scan_en test_mode scan_in* scan_out*}]
