# Input registers at their pins

# Stand each register that a header or pass-through input feeds beside its pin,
# in columns from the die edge, and hold it there through global placement.
# The header register fans out to both crossbars and the pass-through's first
# stage to its east stage, so the placer would pull them into the spine, where
# they would lose the early clock branch that pays for their hold.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set patterns $::env(INPUT_REGISTER_PORTS)
set column_pitch [expr {round($::env(INPUT_REGISTER_PITCH) * $dbu)}]

# Find the registers and their pins
set registers {}
set found [dict create]

# Take the ports with the fewest loads first, so that a register goes beside its
# data pin rather than the header's valid pin, which reaches every enable
set ports {}
foreach bterm [$block getBTerms] {
  set match 0
  foreach pattern $patterns {
    if { [string match $pattern [$bterm getName]] } {
      set match 1
    }
  }
  if { $match && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" } {
    lappend ports [list $bterm [llength [[$bterm getNet] getITerms]]]
  }
}
foreach entry [lsort -integer -index 1 $ports] {
  set bterm [lindex $entry 0]
  set box [$bterm getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Walk forward through the hold multiplexer in front of each register, three cells deep
  set frontier [list [$bterm getNet]]
  for { set depth 0 } { $depth < 3 && [llength $frontier] > 0 } { incr depth } {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [[$inst getMaster] isBlock] || ![$iterm isInputSignal] } {
          continue
        }
        if { [[$inst getMaster] isSequential] } {
          if { [[$iterm getMTerm] getName] eq "D" && ![dict exists $found [$inst getName]] } {
            dict set found [$inst getName] 1
            lappend registers [list $inst [$box xMin] $pin_y]
          }
          continue
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
}
puts "Input registers: [llength $registers] fed from [join $patterns { }]"

# Index the rows that start at the west edge by height
set rows {}
set edge_x [[$block getDieArea] xMin]
set west_x [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] xMin }]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMin] == $west_x } {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lsort -integer -index 0 $rows]
set row_height [[[lindex $rows 0 1] getSite] getHeight]

# Collect the memories and hard blockages that no register may stand on
set obstacles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] && [$blockage getMaxDensity] == 0 } {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc slot_blocked { x1 y1 x2 y2 } {
  foreach box $::input_obstacles {
    lassign $box left bottom right top
    if { $x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom } {
      return 1
    }
  }
  return 0
}
set ::input_obstacles $obstacles

# Fill the rows nearest each pin, taking the columns from the edge inward
set used [dict create]
foreach entry [lsort -integer -index 2 $registers] {
  lassign $entry inst pin_x pin_y
  set width [[$inst getMaster] getWidth]
  set start [expr {int(($pin_y - [lindex $rows 0 0]) / $row_height)}]
  set placed 0
  for { set offset 0 } { $offset < [llength $rows] && !$placed } { incr offset } {
    foreach index [list [expr {$start + $offset}] [expr {$start - $offset}]] {
      if { $index < 0 || $index >= [llength $rows] || $placed } {
        continue
      }
      lassign [lindex $rows $index] row_y row
      set site_width [[$row getSite] getWidth]
      lassign [$row getOrigin] row_x
      for { set column 0 } { $column < $::env(INPUT_REGISTER_COLUMNS) } { incr column } {
        if { [dict exists $used $index,$column] } {
          continue
        }
        set x [expr {max($row_x, $edge_x) + $column * $column_pitch}]
        set x [expr {$row_x + (($x - $row_x + $site_width - 1) / $site_width) * $site_width}]
        dict set used $index,$column 1
        if { $x + $width > [[$row getBBox] xMax]
             || [slot_blocked $x $row_y [expr {$x + $width}] [expr {$row_y + $row_height}]] } {
          continue
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        set placed 1
        break
      }
    }
  }
  if { !$placed } {
    utl::error FLW 940 "No row slot left for input register [$inst getName]."
  }
}
puts "Input registers stand in [llength $registers] slots of $::env(INPUT_REGISTER_COLUMNS) columns beside their pins"
