# Parasitics of the routed layout for flat timing, the timing views and hand-off

# Extract as the sign-off corners read the wires: the technology LEF's via
# resistance, the extraction rules' capacitance in RESULTS_DIR/6_final.spef
# (typical), and that capacitance scaled by CORNER_CAP_SCALE in
# 6_final_slow.spef and 6_final_fast.spef.
read_db $::env(RESULTS_DIR)/6_final.odb
source [file join $::env(PROJECT_ROOT) flow scripts corner_parasitics.tcl]
set spef $::env(RESULTS_DIR)/6_final.spef
set files [corner_parasitics extract $::env(RCX_RULES_FILE) $spef $::env(CORNER_CAP_SCALE)]
puts "extract: wrote $spef (typ) and [join [dict values $files] {, }]"
