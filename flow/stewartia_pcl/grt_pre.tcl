# Before global routing

# Antenna diodes at the partition edges
source $::env(PROJECT_ROOT)/flow/stewartia_pcl/partition_antennas.tcl

# Keep signal wires from turning between Metal5 and TopMetal1 over the counters
source $::env(PROJECT_ROOT)/flow/scripts/over_macro_blockage.tcl

# Hold the H-tree's trunk, branches and stubs to their planned layers
source $::env(PROJECT_ROOT)/flow/stewartia_pcl/htree_layers.tcl
