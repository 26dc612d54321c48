# Top-level power grid

# Connect supplies, the memory array supply to VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the spine and channel grid, with TopMetal2 over the whole block as the block pins.
# The spine has no Metal5 straps: Metal5 runs parallel to the rails here, so it would
# carry no rail current and would cost signal tracks where the spine is shortest of them.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
# TopMetal1 runs in VDD and VSS pairs, one pair in each channel, so that both
# supplies of the north partitions reach the spine's grid. With the pair at half
# the pitch, only VDD fell in the channel, and the VSS of the north half joined
# the rest only through its own block pins. The offset and spacing put the
# pair 1.82 um from each partition's edge line, 16.92 um apart, which is where
# it stands over the spine. In the two channels the routed layout has the pair
# in the middle instead (VDD at x 1,415.06 um, VSS at 1,419.62 um), which leaves
# the legal TopMetal1 track at 1,410.50 um to the clock trunk. With the pair 9.7
# um apart in the middle of the channel (runs R3 to R13), 7.5 um between the
# wires held one legal TopMetal1 track, the global router counted no TopMetal1
# room in the channel, and it took the trunk up Metal4.
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 46.6 -spacing 16.92 -starts_with POWER
add_pdn_stripe -grid top -layer TopMetal2 -width 4.0 -pitch 50.0 -offset 10.0
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Join the partition TopMetal1 supply pins from the TopMetal2 straps
define_pdn_grid -name partition -macro -cells pcl_engine -halo {1 1 1 1}
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Cross the counter memories' Metal4 supply pins with Metal5 straps. A 37.38 um
# pitch puts a VDD strap fully over the short VDD! pins (38.8 um) in either
# orientation, and four more over the VDDARRAY! pins. Straps of 1 um at that
# pitch leave Metal5 over a counter about 60 more tracks than 2 um straps at 25.2.
define_pdn_grid -name counter -macro -cells RM_IHPSG13_1P_512x32_c2_bm_bist -halo {2 2 2 2}
add_pdn_stripe -grid counter -layer Metal5 -width 1.0 -pitch 37.38 -offset 4.0 -spacing 10.6
add_pdn_stripe -grid counter -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 46.6 -spacing 16.92 -starts_with POWER
add_pdn_connect -grid counter -layers {Metal4 Metal5}
add_pdn_connect -grid counter -layers {Metal5 TopMetal1}
add_pdn_connect -grid counter -layers {TopMetal1 TopMetal2}
