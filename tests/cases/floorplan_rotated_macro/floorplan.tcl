# Rotated macro case

# One 256x64 bank planned R0 on the west edge, placed R90 in the layout
set ::macro_edge west
set ::macro_column {
  {RM_IHPSG13_1P_256x64_* 0 R0 5.0}
}
set ::macro_halo_pin 40.0
set ::macro_halo_side 5.0

set ::pin_edge south
set ::pin_layer Metal4
set ::pin_pitch 1.92
set ::pin_group_gap 15.36
set ::pin_centre clk
set ::pin_groups_west {}
set ::pin_groups_east {}

set ::scan_chain_count 0
set ::scan_in_port scan_in
set ::scan_out_port scan_out
set ::scan_enable_port scan_en

set ::utilization_target 62.0
set ::utilization_band {0.0 100.0}
set ::top_signal_layer Metal5
set ::supply_pin_layer TopMetal1
