# Picture of the placed layout

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.def

# Save the whole die, and a small copy for the documents
set image $::env(REPORTS_DIR)/3_place.png
save_image -resolution 1.0 $image
puts "wrote $image"
set small $::env(REPORTS_DIR)/3_place_small.png
save_image -width 640 $small
puts "wrote $small"
