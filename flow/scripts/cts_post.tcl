# Timing repair after the clock tree

set hook_dir [file dirname [info script]]

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# Advance the SRAM clocks
if { [env_var_exists_and_non_empty SRAM_CLOCK_ADVANCE] } {
  source [file join $hook_dir sram_clock_advance.tcl]
}

# Repair setup and hold, then legalize
estimate_parasitics -placement
set hold_args [expr { [env_var_exists_and_non_empty HOLD_REPAIR_ARGS] ? $::env(HOLD_REPAIR_ARGS) : {} }]
repair_timing_helper {*}$hold_args
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
