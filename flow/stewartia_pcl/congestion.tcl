# Trial global route for the spine congestion picture

read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(FASTROUTE_TCL)

# Let the router finish with overflow so that the report shows where the spine runs short.
# The verbose log ends with the overflow of each layer.
global_route -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/spine_congestion.rpt
write_db $::env(RESULTS_DIR)/3_place_trial_grt.odb
