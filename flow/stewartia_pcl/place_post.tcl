# After global placement

# Free the input registers for legalization
source $::env(PROJECT_ROOT)/flow/stewartia_pcl/input_registers_release.tcl

# Stitch the scan chains again on the placed flops. The first stitch follows a
# placement without the ports, and global placement then moved many flops far
# from their chain neighbours: about a hundred scan links crossed the spine's
# busiest cuts where no functional net of theirs did.
source $::env(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl

# Give each port that the stitch or a repair left bare its buffer again
source $::env(PROJECT_ROOT)/flow/scripts/port_buffers.tcl
