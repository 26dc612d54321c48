# Spine track plan before placement

set db_file $::env(TRACK_DB)
set limit [expr {$::env(TRACK_LIMIT) / 100.0}]
set step_um $::env(TRACK_STEP)
set table_file $::env(TRACK_TABLE)
set failed 0

proc fail { message } {
  global failed
  puts "check_spine_tracks: FAIL $message"
  set failed 1
}

if { ![file exists $db_file] } {
  puts "check_spine_tracks: FAIL no floorplan database $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die xMax]
set spine_bottom [expr {round($::env(PARTITION_HEIGHT) * $dbu)}]
set spine_top [expr {[$die yMax] - $spine_bottom}]
puts "check_spine_tracks: floorplan $db_file, spine from y [expr {$spine_bottom / double($dbu)}]\
  to [expr {$spine_top / double($dbu)}] um, limit [expr {round($limit * 100)}]% of the tracks"

# Place the ports as the flow will, from the project's pin constraints.
# The constraints are sourced inside a procedure, as the flow does, so that
# their variables stay apart from these.
proc place_ports {} {
  source $::env(TRACK_PINS)
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
}
if { !([info exists ::env(TRACK_PLACED)] && $::env(TRACK_PLACED)) } {
  place_ports
}

# Find the partitions and the memories
set engines [dict create]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  if { [$master getName] eq "pcl_engine" && [regexp {u_engine(\d+)$} [$inst getName] -> index] } {
    dict set engines $index $inst
  } else {
    lappend macros $inst
  }
}
if { [lsort [dict keys $engines]] ne {0 1 2 3} } {
  puts "check_spine_tracks: FAIL expected partitions u_engine0 to u_engine3, found [dict keys $engines]"
  exit 1
}
if { [llength $macros] != 4 } {
  fail "expected four counter memories, found [llength $macros]"
}

# Take each crossbar's span from its pair's key pins
set crossbars {west {0 3} east {1 2}}
foreach {side pair} $crossbars {
  set xs {}
  foreach index $pair {
    foreach iterm [[dict get $engines $index] getITerms] {
      if { [string match "key_data*" [[$iterm getMTerm] getName]] } {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  if { [llength $xs] == 0 } {
    puts "check_spine_tracks: FAIL no key pins on the $side pair"
    exit 1
  }
  set crossbar_span($side) [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  puts [format "check_spine_tracks: %s crossbar over the key pins at x %.1f to %.1f um" $side \
    [expr {[lindex $crossbar_span($side) 0] / double($dbu)}] [expr {[lindex $crossbar_span($side) 1] / double($dbu)}]]
}

# Fail on a memory under a crossbar
foreach inst $macros {
  set box [$inst getBBox]
  foreach side {west east} {
    lassign $crossbar_span($side) low high
    if { [$box xMax] > $low && [$box xMin] < $high && [$box yMax] > $spine_bottom && [$box yMin] < $spine_top } {
      fail [format "memory %s (x %.1f to %.1f um) stands under the %s crossbar" [$inst getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] $side]
    } else {
      puts [format "check_spine_tracks: memory %s at x %.1f to %.1f um is clear of the %s crossbar" \
        [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] $side]
    }
  }
}

# Collect the blocked spans of the horizontal layers: memory obstructions and supply wires
set layers {Metal3 Metal5}
foreach name $layers {
  set blocked($name) {}
  set layer [$tech findLayer $name]
  set keepout($name) [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
}
foreach inst $macros {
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

# Give every fixed terminal its x: ports, memory and partition pins
proc term_x { iterm } {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0}]
}

# Build the netlist as lists of fixed x and movable cells
set cell_index [dict create]
set cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  dict set cell_index [$inst getName] [llength $cells]
  lappend cells $inst
}
set cell_count [llength $cells]
set centre [expr {$die_width / 2.0}]
set position [lrepeat $cell_count $centre]

# Stand each interface register at its pins, as the floorplan plans them: a
# register fed from an input port or from a partition or memory output, or one
# that drives an output port or a partition or memory input
proc pin_xs { net direction } {
  set xs {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq $direction } {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    }
  }
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set macro_direction [expr {[$iterm isOutputSignal] ? "INPUT" : "OUTPUT"}]
      if { $macro_direction eq $direction } {
        lappend xs [term_x $iterm]
      }
    }
  }
  return $xs
}
set anchored [lrepeat $cell_count 0]
set anchor_count 0

# Count a placed layout as it stands, to compare the plan with the placer
set placed_layout [expr {[info exists ::env(TRACK_PLACED)] && $::env(TRACK_PLACED)}]
if { $placed_layout } {
  for { set cell 0 } { $cell < $cell_count } { incr cell } {
    set box [[lindex $cells $cell] getBBox]
    lset position $cell [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lset anchored $cell 1
  }
  puts "check_spine_tracks: counting the placed cells where they stand"
}
for { set cell 0 } { $cell < $cell_count && !$placed_layout } { incr cell } {
  set inst [lindex $cells $cell]
  if { ![regexp {_s?df|_dl} [[$inst getMaster] getName]] } {
    continue
  }
  set xs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if { $pin eq "D" } {
      lappend xs {*}[pin_xs $net INPUT]
    } elseif { [$iterm isOutputSignal] } {
      lappend xs {*}[pin_xs $net OUTPUT]
    }
  }
  # Look through a hold or select gate in front of D, as on a register with an enable
  if { [llength $xs] == 0 } {
    set data [$inst findITerm D]
    if { $data ne "NULL" && [$data getNet] ne "NULL" } {
      foreach driver [[$data getNet] getITerms] {
        set gate [$driver getInst]
        if { ![$driver isOutputSignal] || [[$gate getMaster] isBlock] } {
          continue
        }
        foreach input [$gate getITerms] {
          if { [$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL" } {
            lappend xs {*}[pin_xs [$input getNet] INPUT]
          }
        }
        if { [llength $xs] > 0 } {
          set gate_index [dict get $cell_index [$gate getName]]
          lset position $gate_index [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
          lset anchored $gate_index 1
        }
      }
    }
  }
  if { [llength $xs] > 0 } {
    lset position $cell [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    lset anchored $cell 1
    incr anchor_count
  }
}
puts "check_spine_tracks: $anchor_count interface registers stand at their pins"

# Stand the logic in front of each register that drives a partition or memory
# input with that register, since it is planned beside those pins (the
# crossbars at their key pins): walk each fan-in back to the registers and ports
set cone_sum [dict create]
set cone_count [dict create]
for { set cell 0 } { $cell < $cell_count } { incr cell } {
  set inst [lindex $cells $cell]
  if { ![lindex $anchored $cell] } {
    continue
  }
  set drives_macro 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net ne "NULL" && [llength [pin_xs $net OUTPUT]] > 0
         && [llength [$net getBTerms]] == 0 } {
      set drives_macro 1
    }
  }
  if { !$drives_macro } {
    continue
  }
  set x [lindex $position $cell]
  set seen [dict create]
  set frontier {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend frontier [$iterm getNet]
    }
  }
  while { [llength $frontier] > 0 } {
    set next {}
    foreach net $frontier {
      foreach driver [$net getITerms] {
        if { ![$driver isOutputSignal] } {
          continue
        }
        set source [$driver getInst]
        set master [$source getMaster]
        if { [$master isBlock] || [regexp {_s?df|_dl} [$master getName]] } {
          continue
        }
        set index [dict get $cell_index [$source getName]]
        if { [dict exists $seen $index] } {
          continue
        }
        dict set seen $index 1
        dict incr cone_count $index
        dict set cone_sum $index [expr {[dict exists $cone_sum $index] ? [dict get $cone_sum $index] + $x : $x}]
        foreach input [$source getITerms] {
          if { [$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL" } {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
}
dict for {index count} $cone_count {
  if { ![lindex $anchored $index] } {
    lset position $index [expr {[dict get $cone_sum $index] / $count}]
    lset anchored $index 1
  }
}
puts "check_spine_tracks: [dict size $cone_count] cells stand with the registers in front of the partition and memory pins"

# Stand a register whose outputs feed only that logic beside it, as the byte
# selects beside their crossbar
set joined 0
for { set cell 0 } { $cell < $cell_count } { incr cell } {
  set inst [lindex $cells $cell]
  if { [lindex $anchored $cell] || ![regexp {_s?df|_dl} [[$inst getMaster] getName]] } {
    continue
  }
  set xs {}
  set loose 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" } {
      continue
    }
    foreach load [$net getITerms] {
      if { [$load isOutputSignal] || [[[$load getInst] getMaster] isBlock] } {
        continue
      }
      set index [dict get $cell_index [[$load getInst] getName]]
      if { $index == $cell } {
        continue
      }
      if { [dict exists $cone_count $index] } {
        lappend xs [lindex $position $index]
      } else {
        incr loose
      }
    }
  }
  if { [llength $xs] > 0 && $loose <= [llength $xs] / 4 } {
    lset position $cell [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    lset anchored $cell 1
    incr joined
  }
}
puts "check_spine_tracks: $joined registers stand with the logic that they feed"
set cell_nets [lrepeat $cell_count {}]
set nets {}
set skipped 0

# Count a net through its buffers and inverters as one, since the tree builder
# and repair buffer it by place
set repeaters [dict create]
for { set cell 0 } { $cell < $cell_count } { incr cell } {
  if { [regexp {^sg13g2_(buf|inv)_} [[[lindex $cells $cell] getMaster] getName]] } {
    dict set repeaters $cell {}
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL} } {
    continue
  }
  set fixed {}
  set movable {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      lappend fixed [term_x $iterm]
    } else {
      lappend movable [dict get $cell_index [$inst getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend fixed [expr {([$box xMin] + [$box xMax]) / 2.0}]
  }
  if { [llength $fixed] + [llength $movable] < 2 } {
    continue
  }
  set net_id [llength $nets]
  lappend nets [list [$net getName] $fixed $movable]
  foreach cell $movable {
    if { [dict exists $repeaters $cell] } {
      dict lappend repeaters $cell $net_id
    }
  }

  # Leave the widest nets out of the solve, since they only pull cells to the middle
  if { [llength $movable] > 64 } {
    incr skipped
    continue
  }
  foreach cell $movable {
    lset cell_nets $cell [concat [lindex $cell_nets $cell] $net_id]
  }
}
puts "check_spine_tracks: $cell_count cells and [llength $nets] nets, $skipped wide nets left out of the solve"

# Solve the cells' x along the data flow: each cell moves to the mean centre of its nets
set net_count [llength $nets]
for { set round 0 } { $round < $::env(TRACK_ROUNDS) } { incr round } {
  set net_centre {}
  foreach entry $nets {
    lassign $entry name fixed movable
    set sum 0.0
    foreach x $fixed {
      set sum [expr {$sum + $x}]
    }
    foreach cell $movable {
      set sum [expr {$sum + [lindex $position $cell]}]
    }
    lappend net_centre [expr {$sum / ([llength $fixed] + [llength $movable])}]
  }
  set moved 0.0
  for { set cell 0 } { $cell < $cell_count } { incr cell } {
    set ids [lindex $cell_nets $cell]
    if { [llength $ids] == 0 || [lindex $anchored $cell] } {
      continue
    }
    set sum 0.0
    foreach id $ids {
      set sum [expr {$sum + [lindex $net_centre $id]}]
    }
    set x [expr {$sum / [llength $ids]}]
    set moved [expr {max($moved, abs($x - [lindex $position $cell]))}]
    lset position $cell $x
  }
  if { $round % 10 == 9 } {
    puts [format "check_spine_tracks: round %d, largest move %.1f um" [expr {$round + 1}] [expr {$moved / $dbu}]]
  }
}

# Join the nets on either side of each buffer and inverter
set parent {}
for { set id 0 } { $id < [llength $nets] } { incr id } {
  lappend parent $id
}
proc root { id } {
  global parent
  while { [lindex $parent $id] != $id } {
    set id [lindex $parent $id]
  }
  return $id
}
dict for {cell ids} $repeaters {
  set first [root [lindex $ids 0]]
  foreach id [lrange $ids 1 end] {
    lset parent [root $id] $first
  }
}
set groups [dict create]
for { set id 0 } { $id < [llength $nets] } { incr id } {
  dict lappend groups [root $id] $id
}
puts "check_spine_tracks: [llength $nets] nets form [dict size $groups] nets through [dict size $repeaters] buffers and inverters"

# Record each net's planned x span and its driver's unit
set spans {}
dict for {group ids} $groups {
  set xs {}
  foreach id $ids {
    lassign [lindex $nets $id] name fixed movable
    lappend xs {*}$fixed
    foreach cell $movable {
      if { ![dict exists $repeaters $cell] } {
        lappend xs [lindex $position $cell]
      }
    }
  }
  if { [llength $xs] < 2 } {
    continue
  }
  set name [lindex [lindex $nets $group] 0]
  foreach id $ids {
    if { ![string match "_*" [lindex [lindex $nets $id] 0]] } {
      set name [lindex [lindex $nets $id] 0]
      break
    }
  }
  set unit [lindex [split [string trimleft $name "\\"] "."] 0]
  if { [llength [split $name "."]] == 1 } {
    set unit "(top)"
  }
  lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $unit $name [llength $xs]]
}

# Count free horizontal tracks and planned nets at each cut
set channel [open $table_file w]
puts $channel [format "%8s %6s %7s %7s %6s" "x (um)" nets Metal3 Metal5 usage]
puts [format "check_spine_tracks: %8s %6s %7s %7s %6s" "x (um)" nets Metal3 Metal5 usage]
set step [expr {round($step_um * $dbu)}]
set busiest {0 0 0 0 0}
for { set x $step } { $x < $die_width } { incr x $step } {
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
  set count 0
  foreach span $spans {
    if { [lindex $span 0] < $x && [lindex $span 1] > $x } {
      incr count
    }
  }
  set tracks [expr {[lindex $free 0] + [lindex $free 1]}]
  if { $tracks == 0 } {
    fail [format "no free horizontal track at x %.0f um" [expr {$x / double($dbu)}]]
    continue
  }
  set usage [expr {double($count) / $tracks}]
  set line [format "%8.0f %6d %7d %7d %5.0f%%" [expr {$x / double($dbu)}] $count {*}$free [expr {100 * $usage}]]
  puts $channel $line
  puts "check_spine_tracks: $line"
  if { $usage > [lindex $busiest 4] } {
    set busiest [list $x $count {*}$free $usage]
  }
  if { $usage > $limit } {
    fail [format "the cut at x %.0f um plans %d nets on %d tracks (%.0f%%)" [expr {$x / double($dbu)}] \
      $count $tracks [expr {100 * $usage}]]
  }
}
close $channel

# Show what crosses the busiest cut, by driving unit
set x [lindex $busiest 0]
set units [dict create]
set crossing {}
foreach span $spans {
  if { [lindex $span 0] < $x && [lindex $span 1] > $x } {
    dict incr units [lindex $span 2]
    lappend crossing [format "%-40s %4d %8.1f %8.1f" [lindex $span 3] [lindex $span 4] \
      [expr {[lindex $span 0] / $dbu}] [expr {[lindex $span 1] / $dbu}]]
  }
}
puts [format "check_spine_tracks: busiest cut at x %.0f um: %d nets over %d Metal3 and %d Metal5 tracks (%.0f%%)" \
  [expr {$x / double($dbu)}] {*}[lrange $busiest 1 3] [expr {100 * [lindex $busiest 4]}]]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $units]] {
  puts [format "check_spine_tracks:   %-28s %6d" $unit $count]
}

set channel [open [file rootname $table_file].nets w]
puts $channel [join $crossing "\n"]
close $channel

if { $failed } {
  puts "check_spine_tracks: FAIL"
  exit 1
}
puts "check_spine_tracks: PASS"
