# Engine constraints for the layout flow

# Source the functional constraints from their own folder, because the flow
# copies this file into its results and relative paths would break there
source $::env(CONSTRAINTS_DIR)/func.sdc

# SRAM input hold margin
# Hold repair gives the SRAM inputs SRAM_HOLD_UNCERTAINTY in place of the
# clock's 0.05 ns, because flat timing finds less hold slack at those pins than
# the flow's libraries show. It is set only once the tree is built, since the
# tree builder spends skew on it and shortens the partition's latency by 0.4 ns.
# The timing views and the sign-off keep 0.05 ns.
set sram_hold_margin [expr {[info exists ::clock_tree_built] && $::clock_tree_built
  && !([info exists ::partition_view] && $::partition_view)}]
if {$sram_hold_margin} {
  set sram_clock_pins {}
  foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"] {
    lappend sram_clock_pins {*}[get_pins [get_full_name $sram]/A_CLK]
  }
  set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $sram_clock_pins
}
