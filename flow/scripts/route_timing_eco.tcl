# Timing repair on the routed wires

# Slew, load, setup and hold are repaired on the global route's estimate, and
# the detailed route then takes some nets round the crowded parts of the layout.
# Extract the routed layout, repair slew and load, then setup and hold, on the
# extracted wires, and route the changed nets again. A level may clear
# RCX_RULES for its final report, so the rules come from ECO_RCX_RULES.
set eco_rules $::env(ECO_RCX_RULES)
proc eco_report { label } {
  puts "route timing eco: $label"
  report_worst_slack -max
  report_worst_slack -min
}
extract_parasitics -ext_model_file $eco_rules -for_timing
eco_report "routed"
report_check_types -max_slew -max_capacitance -violators
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route {*}$::all_args
extract_parasitics -ext_model_file $eco_rules -for_timing
eco_report "repaired and routed again"
report_check_types -max_slew -max_capacitance -violators
