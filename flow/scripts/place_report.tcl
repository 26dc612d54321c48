# Placement timing and layout export

# Load the placed design at the slow corner alone
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Apply 5% on-chip variation on every delay
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

# Report slack and the worst paths into the reports folder
set report $::env(REPORTS_DIR)/3_place_timing.rpt
puts "placement timing: slow corner, 5% OCV, writing $report"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report

# Write the placed DEF for pictures and checks
write_def $::env(RESULTS_DIR)/3_place.def
puts "wrote $::env(RESULTS_DIR)/3_place.def"
