# Partition and hit-counter placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
set grid [expr {round(0.48 * $dbu)}]

proc microns { value } {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Find the four partitions by master
set engines [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "pcl_engine" } {
    if { ![regexp {u_engine(\d+)$} [$inst getName] -> index] } {
      utl::error FLW 901 "Partition [$inst getName] has no engine number in its name."
    }
    dict set engines $index $inst
  }
}
if { [lsort [dict keys $engines]] ne {0 1 2 3} } {
  utl::error FLW 902 "Expected partitions u_engine0 to u_engine3, found [dict keys $engines]."
}

# Check the partition outline against the floorplan
set master [[dict get $engines 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
if { $width != [microns $::env(PARTITION_WIDTH)] || $height != [microns $::env(PARTITION_HEIGHT)] } {
  utl::error FLW 903 "Partition outline [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um\
    differs from PARTITION_WIDTH x PARTITION_HEIGHT; update the floorplan."
}
if { $width % $grid != 0 } {
  utl::warn FLW 904 "Partition width is not a multiple of 0.48 um, so mirrored copies put their pins off the track grid."
}
set spine_bottom $height
set spine_top [expr {$die_height - $height}]
set channel_left $width
set channel_right [expr {$die_width - $width}]
puts "Spine from y [expr {$spine_bottom / double($dbu)}] to [expr {$spine_top / double($dbu)}] um,\
  channel from x [expr {$channel_left / double($dbu)}] to [expr {$channel_right / double($dbu)}] um"

# Place the partitions with their port edges toward the spine and their memories at the block edges
set engine_places {
  0 {west north R0}
  1 {east north MY}
  2 {east south R180}
  3 {west south MX}
}
foreach {index place} $engine_places {
  lassign $place side row orient
  set x [expr {$side eq "west" ? 0 : $die_width - $width}]
  set y [expr {$row eq "south" ? 0 : $die_height - $height}]
  set inst [dict get $engines $index]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "Placed [$inst getName] $orient at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
}

# Return the engine whose result pins feed the address pins of a counter memory
proc counter_engine { sram max_depth } {
  set hits [dict create]
  set seen [dict create]
  set frontier {}
  foreach iterm [$sram getITerms] {
    if { [string match "A_ADDR*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" } {
      lappend frontier [$iterm getNet]
    }
  }
  for { set depth 0 } { $depth < $max_depth && [llength $frontier] > 0 } { incr depth } {
    set next {}
    foreach net $frontier {
      if { [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      if { [$net getSigType] ne "SIGNAL" } {
        continue
      }
      foreach driver [$net getITerms] {
        if { ![$driver isOutputSignal] } {
          continue
        }
        set inst [$driver getInst]
        if { [[$inst getMaster] getName] eq "pcl_engine" } {
          dict incr hits [$inst getName]
          continue
        }
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  set best ""
  set best_count 0
  dict for {name count} $hits {
    if { $count > $best_count } {
      set best $name
      set best_count $count
    }
  }
  return $best
}

# Find the counter memories and the engine that each one serves
set counters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [string match "RM_IHPSG13_1P_512x32*" [$master getName]] } {
    set engine [counter_engine $inst 8]
    if { ![regexp {u_engine(\d+)$} $engine -> index] } {
      utl::error FLW 905 "No engine result reaches the address pins of [$inst getName]."
    }
    if { [dict exists $counters $index] } {
      utl::error FLW 906 "Engine $index feeds two counter memories."
    }
    dict set counters $index $inst
    puts "Counter memory [$inst getName] serves $engine"
  }
}
if { [lsort [dict keys $counters]] ne {0 1 2 3} } {
  utl::error FLW 907 "Expected one counter memory for each engine, found [dict keys $counters]."
}

# Put the two counters of each half on either side of its crossbar, which
# stands under the key pins of its two engines, so that no memory lies under a
# crossbar. Memory pins lie on the south edge in R0, so MX and R180 face them north.
# A counter whose pins face north stands at the spine's south edge and one whose
# pins face south at its north edge, so that the free band beside each counter is
# one band, which no route has to cross the memory to reach.
set counter_master [[dict get $counters 0] getMaster]
set counter_width [$counter_master getWidth]
set counter_height [$counter_master getHeight]
lassign $::env(COUNTER_HALO) pin_halo side_halo
set edge_gap [microns $::env(COUNTER_EDGE_GAP)]
set north_facing_y [expr {($spine_bottom + $edge_gap + $dbu / 100) / ($dbu / 100) * ($dbu / 100)}]
set south_facing_y [expr {($spine_top - $edge_gap - $counter_height) / ($dbu / 100) * ($dbu / 100)}]
set west_outer [expr {[microns $::env(COUNTER_OUTER_X)] / $grid * $grid}]
set west_inner [expr {[microns $::env(COUNTER_INNER_X)] / $grid * $grid}]
set counter_x [dict create \
  0 $west_outer \
  3 $west_inner \
  2 [expr {$die_width - $west_inner - $counter_width}] \
  1 [expr {$die_width - $west_outer - $counter_width}]]
set counter_places [dict create]
foreach {index orient} $::env(COUNTER_ORIENTS) {
  dict set counter_places $index [list [dict get $counter_x $index] $orient]
}
set pin_halo [microns $pin_halo]
set side_halo [microns $side_halo]
dict for {index place} $counter_places {
  lassign $place x orient
  set counter_y [expr {$orient in {MX R180} ? $north_facing_y : $south_facing_y}]
  set inst [dict get $counters $index]
  $inst setOrient $orient
  $inst setLocation $x $counter_y
  $inst setPlacementStatus FIRM
  puts "Placed [$inst getName] $orient at ([expr {$x / double($dbu)}], [expr {$counter_y / double($dbu)}])"

  # Keep cells off the memory, with a wider band on its pin edge
  set box [$inst getBBox]
  set north_halo [expr {$orient in {MX R180} ? $pin_halo : $side_halo}]
  set south_halo [expr {$orient in {MX R180} ? $side_halo : $pin_halo}]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $side_halo}] [expr {[$box yMin] - $south_halo}] \
    [expr {[$box xMax] + $side_halo}] [expr {[$box yMax] + $north_halo}]
}

# Keep the top's cells out of the channels between partitions
odb::dbBlockage_create $block $channel_left 0 $channel_right $spine_bottom
odb::dbBlockage_create $block $channel_left $spine_top $channel_right $die_height

