# Counter moved under the west crossbar

read_db $::env(TRACK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move counter 3 to x 700 um, over the west key pins
foreach inst [$block getInsts] {
  if { [regexp {counter\\?\[3\\?\]} [$inst getName]] && [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {700 * $dbu}] [$box yMin]
    $inst setPlacementStatus FIRM
    puts "Moved [$inst getName] to x 700 um"
  }
}
write_db $::env(BAD_DB)
