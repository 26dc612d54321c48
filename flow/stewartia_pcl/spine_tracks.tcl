# Spine track count at each vertical cut

read_db $::env(RESULTS_DIR)/3_place.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set spine_bottom [expr {round($::env(PARTITION_HEIGHT) * $dbu)}]
set spine_top [expr {[$die yMax] - $spine_bottom}]
set layers {Metal3 Metal5}

# Collect the blocked spans of each layer: macro obstructions and supply wires
foreach name $layers {
  set blocked($name) {}
  set layer [$tech findLayer $name]
  set keepout($name) [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set transform [$inst getTransform]
  foreach box [[$inst getMaster] getObstructions] {
    set name [[$box getTechLayer] getName]
    if { $name ni $layers } {
      continue
    }
    set rect [$box getBox]
    $transform apply $rect
    lappend blocked($name) [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set name [[$box getTechLayer] getName]
      if { $name in $layers } {
        lappend blocked($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Record the x span of every signal net
set spans {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set box [$iterm getBBox]
    }
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if { [llength $xs] > 1 } {
    lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }
}

# Count free horizontal tracks and crossing nets at each cut
set step [expr {20 * $dbu}]
set busiest {0 0 0 0 0}
puts [format "%10s %6s %7s %7s %6s" "x (um)" nets Metal3 Metal5 usage]
for { set x $step } { $x < [$die xMax] } { incr x $step } {
  set free {}
  foreach name $layers {
    set grid [$block findTrackGrid [$tech findLayer $name]]
    set count 0
    foreach y [$grid getGridY] {
      if { $y < $spine_bottom || $y > $spine_top } {
        continue
      }
      set open 1
      foreach rect $blocked($name) {
        lassign $rect x1 y1 x2 y2
        if { $x >= $x1 && $x <= $x2 && $y > $y1 - $keepout($name) && $y < $y2 + $keepout($name) } {
          set open 0
          break
        }
      }
      incr count $open
    }
    lappend free $count
  }
  set nets 0
  foreach span $spans {
    if { [lindex $span 0] < $x && [lindex $span 1] > $x } {
      incr nets
    }
  }
  set usage [expr {double($nets) / ([lindex $free 0] + [lindex $free 1])}]
  if { $usage > [lindex $busiest 4] } {
    set busiest [list [expr {$x / $dbu}] $nets {*}$free $usage]
  }
  if { $x % (100 * $dbu) == 0 } {
    puts [format "%10.0f %6d %7d %7d %5.0f%%" [expr {$x / $dbu}] $nets {*}$free [expr {100 * $usage}]]
  }
}
puts [format "busiest cut at x %.0f um: %d nets over %d Metal3 and %d Metal5 tracks (%.0f%%)" \
  {*}[lrange $busiest 0 3] [expr {100 * [lindex $busiest 4]}]]
