# Top H-tree on its own

# Load the placed top as the tree step does
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Build the H-tree, the branches and the trees below them
source $::env(PRE_CTS_TCL)

# Write the database with the built trees
set result $::env(RESULTS_DIR)/4_0_htree.odb
write_db $result
puts "htree: trees written to $result"
