# After floorplan: scan swap and ports

# Swap the flops before the grid exists, because the swap fails after it
source [file join [file dirname [info script]] scan_swap.tcl]

# Place the ports by the level's pin plan
source [file join [file dirname [info script]] pins.tcl]
