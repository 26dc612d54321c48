# Engine partition floorplan plan

# SRAM column on the west core edge, listed from north to south.
# Each entry: master pattern, index among that master's instances in
# dictionary order of their paths, orientation, space above (um).
# Banks 0 and 1 share one logic band, banks 2 and 3 another. A shared band
# is 40 um of halo on each pin edge plus four rows (15.12 um) of cells.
# Back-to-back macros keep 10 um between them, covered by their halos.
set ::macro_edge west
set ::macro_column {
  {RM_IHPSG13_1P_256x64_* 0 R0 5.0}
  {RM_IHPSG13_1P_256x64_* 1 MX 95.12}
  {RM_IHPSG13_1P_256x64_* 2 R0 10.0}
  {RM_IHPSG13_1P_256x64_* 3 MX 95.12}
  {RM_IHPSG13_1P_512x64_* 0 R0 10.0}
}

# Halo on the pin edge and on the other three edges (um)
set ::macro_halo_pin 40.0
set ::macro_halo_side 5.0

# All ports on the south edge, clk at its middle. Groups on each side are
# listed from the middle outwards, and bits ascend from west to east.
set ::pin_edge south
set ::pin_layer Metal4
set ::pin_pitch 1.92
set ::pin_group_gap 15.36
set ::pin_centre clk
set ::pin_groups_west {
  {rst_n test_mode scan_en scan_in*}
  {result_valid result_hit result_rule* result_data*}
}
set ::pin_groups_east {
  {scan_out*}
  {key_valid key_cfg key_data*}
}

# Ring ports at the east end of the south edge, which lies at the spine's
# middle in every copy, input bit i on Metal2 and output bit i on Metal4 at the
# same place, one track apart. The hops between the north and between the south
# copies then meet across the middle of the spine, the hop from the north-east
# to the south-east copy runs straight across it, and no ring wire enters a
# channel or passes over a counter.
set ::pin_end_layers {Metal2 Metal4}
set ::pin_end_pitch 0.48
set ::pin_end_margin 0.96
set ::pin_end_pairs {
  {ring_in_valid ring_out_valid}
  {ring_in_data* ring_out_data*}
}

# Scan chains, stitched by location after the first global placement
set ::scan_chain_count 2
set ::scan_in_port scan_in
set ::scan_out_port scan_out
set ::scan_enable_port scan_en

# Targets held by the floorplan check. Placement adds repair buffers and the
# scan enable tree to the synthesized cells, so the band is wider above 62%.
set ::utilization_target 62.0
set ::utilization_band {56.0 70.0}
set ::top_signal_layer Metal5
set ::supply_pin_layer TopMetal1

# Registers that sample these masters' read data are moved under their pins
# after global placement. The rule bank's 6.4 ns read leaves too little for
# the wire. The trie banks read in 5.15 ns, and their node registers stay where
# the placer puts them, because a shared band of four rows cannot hold 128.
set ::read_register_masters {RM_IHPSG13_1P_512x64_*}
