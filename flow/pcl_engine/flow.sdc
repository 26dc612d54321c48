# Engine constraints for the layout flow

# Source the functional constraints from their own folder, because the flow
# copies this file into its results and relative paths would break there
source $::env(CONSTRAINTS_DIR)/func.sdc
