# Layout with one test pin on the east edge

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LAYOUT_IN)

# Move the pin of scan_en to the east edge, at the middle of the spine, on Metal3
set block [ord::get_db_block]
set bterm [$block findBTerm scan_en]
if { $bterm == "NULL" } {
  puts "move_pin: no port scan_en in $::env(LAYOUT_IN)"
  exit 1
}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer Metal3]
set y [expr { ([$die yMin] + [$die yMax]) / 2 }]
set half [expr { round(0.1 * $dbu) }]
set depth [expr { round(0.72 * $dbu) }]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr { [$die xMax] - $depth }] [expr { $y - $half }] [$die xMax] [expr { $y + $half }]
$bpin setPlacementStatus PLACED
puts "move_pin: scan_en at ([expr { ([$die xMax] - $depth) / double($dbu) }], [expr { $y / double($dbu) }]) um on Metal3"

write_def $::env(LAYOUT_OUT)
