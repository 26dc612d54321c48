# Timing views, abstract and mode constraints

# Load one corner's libraries alone, because with both loaded the fast view
# takes the slow corner's clock to output
set corner $::env(VIEW_CORNER)
set libraries [dict get [dict create slow $::env(SLOW_LIB_FILES) typ $::env(TYP_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# Read the extracted wires of a routed stage, this corner's where the level has
# them, or estimate them. VIEW_SPEF_DIR names the folder that holds a level's
# corner files, extracted as the sign-off corners read the wires, where they
# stand apart from its results; the files must then be there.
source $::env(PLATFORM_DIR)/setRC.tcl
set spef_dir $::env(RESULTS_DIR)
if {[info exists ::env(VIEW_SPEF_DIR)] && $::env(VIEW_SPEF_DIR) ne ""} {
  set spef_dir $::env(VIEW_SPEF_DIR)
}
set spef $spef_dir/$::env(VIEW_SOURCE).spef
set corner_spef $spef_dir/$::env(VIEW_SOURCE)_$corner.spef
if {[file exists $corner_spef]} {
  set spef $corner_spef
}
if {$spef_dir ne $::env(RESULTS_DIR) && ![file exists $spef]} {
  error "partition views: $spef is missing"
}
set routed [file exists $spef]
if {$routed} {
  puts "partition views: $corner parasitics from $spef"
  read_spef $spef
}
set ::clock_tree_built $routed

# Write one mode's constraints as signed off, drivers included, with the port
# budgets tied to this layout's registers. Otherwise write the timing view.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  read_sdc $::env(VIEW_MODE_SDC)
  if {$routed} {
    set_propagated_clock [all_clocks]
  }
  set constraints $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$mode.sdc
  write_sdc $constraints
  puts "partition views: $mode constraints from $::env(VIEW_MODE_SDC) into $constraints"
} else {
  # Read the constraints without port drivers, with budgets from the built tree
  set ::partition_view 1
  read_sdc $::env(SDC_FILE)
  if {$routed} {
    set_propagated_clock [all_clocks]
  } else {
    estimate_parasitics -placement
  }

  # Write the view, with the clock source latency left to the top
  set_clock_latency -source 0 [all_clocks]
  set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
  puts "partition views: $corner timing view from $::env(VIEW_SOURCE) into $view"
  write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view

  # Write the abstract once, with the slow view
  if {$corner eq "slow"} {
    set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
    write_abstract_lef -bloat_occupied_layers $lef
    puts "partition views: abstract $lef"
  }
}
