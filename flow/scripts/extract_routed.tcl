# Parasitics of the routed layout for flat timing, the timing views and hand-off

# Extract as the sign-off corners read the wires: the technology LEF's via
# resistance, the extraction rules' capacitance in RESULTS_DIR/6_final.spef
# (typical), and that capacitance scaled by CORNER_CAP_SCALE in
# 6_final_slow.spef and 6_final_fast.spef.
# EXTRACT_SPEF names another typical file, beside which the corners' go.
read_db $::env(RESULTS_DIR)/6_final.odb
source [file join [file dirname [info script]] corner_parasitics.tcl]
set spef $::env(RESULTS_DIR)/6_final.spef
if { [info exists ::env(EXTRACT_SPEF)] && $::env(EXTRACT_SPEF) ne "" } {
  set spef $::env(EXTRACT_SPEF)
  file mkdir [file dirname $spef]
}
set files [corner_parasitics extract $::env(RCX_RULES_FILE) $spef $::env(CORNER_CAP_SCALE)]
puts "extract: wrote $spef (typ) and [join [dict values $files] {, }]"
