# Padding in the crossbar's east strip

# The router's faults gather in the strip between the west crossbar and the
# west inner counter, most of them on Metal2 at cell pins, where every wire
# bound east turns into the band beside the counter. Pad the cells there, so
# that legalization spreads their pins out.
lassign $::env(PAD_STRIP) strip_left strip_right strip_sites
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_bottom [expr {$::env(PARTITION_HEIGHT) * $dbu}]
set spine_top [expr {[[$block getDieArea] yMax] - $spine_bottom}]
set padded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if { $x >= $strip_left && $x <= $strip_right && $y > $spine_bottom && $y < $spine_top } {
    lappend padded [$inst getName]
  }
}
if { [llength $padded] > 0 } {
  set_placement_padding -instances [get_cells $padded] -left $strip_sites -right $strip_sites
}
puts "Strip padding: [llength $padded] cells from x $strip_left to $strip_right um padded by $strip_sites sites"
