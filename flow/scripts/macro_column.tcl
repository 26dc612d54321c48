# SRAM column placement

source $::env(FLOORPLAN_SETTINGS)

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_x0 [$core xMin]
set core_y0 [$core yMin]

# Find the edge that carries a master's signal pins
proc pin_edge_of_master { master } {
  set count [dict create bottom 0 top 0 left 0 right 0]
  set width [$master getWidth]
  set height [$master getHeight]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set gaps [list bottom [$box yMin] top [expr { $height - [$box yMax] }] \
          left [$box xMin] right [expr { $width - [$box xMax] }]]
        set nearest [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
        dict incr count $nearest
      }
    }
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
}

# Turn an edge of the master into the edge of the placed instance
proc oriented_edge { edge orient } {
  set flip_y {bottom top top bottom left left right right}
  set flip_x {bottom bottom top top left right right left}
  switch $orient {
    R0 { return $edge }
    MX { return [dict get $flip_y $edge] }
    MY { return [dict get $flip_x $edge] }
    R180 { return [dict get $flip_x [dict get $flip_y $edge]] }
    default { error "macro orientation $orient is not allowed" }
  }
}

# Place the column from the north core edge down
set y_cursor [$core yMax]
set placed {}
foreach entry $::macro_column {
  lassign $entry pattern index orient space
  set names {}
  foreach inst [$block getInsts] {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      lappend names [$inst getName]
    }
  }
  set names [lsort -dictionary $names]
  if { $index >= [llength $names] } {
    error "no instance $index of $pattern (found [llength $names])"
  }
  set inst [$block findInst [lindex $names $index]]
  set master [$inst getMaster]

  set top [expr { $y_cursor - round($space * $dbu) }]
  set bottom [expr { $top - [$master getHeight] }]
  set bottom [expr { $core_y0 + (($bottom - $core_y0) / $row_height) * $row_height }]
  if { $::macro_edge == "west" } {
    set x $core_x0
  } else {
    set x [expr { [$core xMax] - [$master getWidth] }]
  }

  $inst setOrient $orient
  $inst setLocation $x $bottom
  $inst setPlacementStatus FIRM
  puts [format "macro %-50s %-4s at (%.2f, %.2f)" [$inst getName] $orient \
    [expr { double($x) / $dbu }] [expr { double($bottom) / $dbu }]]
  lappend placed $inst
  set y_cursor $bottom
}

# Keep standard cells out of each halo
set halo_pin [expr { round($::macro_halo_pin * $dbu) }]
set halo_side [expr { round($::macro_halo_side * $dbu) }]
foreach inst $placed {
  set box [$inst getBBox]
  set pin_side [oriented_edge [pin_edge_of_master [$inst getMaster]] [$inst getOrient]]
  set grow [dict create bottom $halo_side top $halo_side left $halo_side right $halo_side]
  dict set grow $pin_side $halo_pin
  set x1 [expr { max([$core xMin], [$box xMin] - [dict get $grow left]) }]
  set y1 [expr { max([$core yMin], [$box yMin] - [dict get $grow bottom]) }]
  set x2 [expr { min([$core xMax], [$box xMax] + [dict get $grow right]) }]
  set y2 [expr { min([$core yMax], [$box yMax] + [dict get $grow top]) }]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  puts "halo of [$inst getName]: pins on the $pin_side edge"
}

# Report the space left for the band along the south edge
set lowest [lindex $placed end]
set band [expr { double([[$lowest getBBox] yMin] - $core_y0) / $dbu }]
puts [format "south band under the column: %.2f um, %.2f um of it free of halo" \
  $band [expr { $band - $::macro_halo_pin }]]
if { $band < $::macro_halo_pin } {
  error "the macro column does not fit the core height"
}
