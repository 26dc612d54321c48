# Top floorplan check

set failures 0

proc pass { message } {
  puts "check_top_floorplan: PASS  $message"
}
proc fail { message } {
  incr ::failures
  puts "check_top_floorplan: FAIL  $message"
}
proc stop { message } {
  fail $message
  puts "check_top_floorplan: $::failures failed"
  exit 1
}
proc um { value } {
  return [format %.2f [expr { double($value) / $::dbu }]]
}
proc mm2 { value } {
  return [format %.3f [expr { double($value) / $::dbu / $::dbu / 1e6 }]]
}

# Targets of the block
set die_area_limit 7.0
# The block is held to 1.2:1 to one decimal place
set aspect_band {1.15 1.25}
set channel_limit 25.0
set start_tolerance 1.0
# The pin placer may move clk a few Metal4 tracks off the middle, so it is held
# to the pin pitch that the partitions use
set clk_tolerance 1.92
set engine_plan {
  0 {west north R0}
  1 {east north MY}
  2 {east south R180}
  3 {west south MX}
}
set counter_plan {0 MX 1 R180 2 MY 3 R0}
set port_sides {
  west {hdr_* pt_in*}
  east {res_* pt_out*}
  south {clk rst_n scan_en test_mode scan_in* scan_out*}
}

# Read the settings
foreach name {TECH_LEF SC_LEF PARTITION_WIDTH PARTITION_HEIGHT CHANNEL_WIDTH SPINE_HEIGHT COUNTER_HALO
              ENGINE_LAYOUT ENGINE_FLOORPLAN_SETTINGS} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    stop "$name is not set"
  }
}
if { [info exists ::env(TOP_LAYOUT)] && $::env(TOP_LAYOUT) != "" } {
  set top_layout $::env(TOP_LAYOUT)
} else {
  set top_layout $::env(RESULTS_DIR)/3_place.odb
}
set lefs [list $::env(TECH_LEF) $::env(SC_LEF)]
foreach name {ADDITIONAL_LEFS ENGINE_LEFS} {
  if { [info exists ::env($name)] } {
    foreach lef $::env($name) {
      if { $lef ni $lefs } {
        lappend lefs $lef
      }
    }
  }
}
foreach file [concat $lefs [list $top_layout $::env(ENGINE_LAYOUT) $::env(ENGINE_FLOORPLAN_SETTINGS)]] {
  if { ![file readable $file] } {
    stop "cannot read $file"
  }
}

# Read a layout from a database, or from DEF over the libraries
set lefs_read 0
proc read_layout { file } {
  puts "check_top_floorplan: reading $file"
  if { [file extension $file] == ".odb" } {
    set db [odb::dbDatabase_create]
    if { [catch { odb::read_db $db $file } message] } {
      stop "cannot read $file ($message), give its DEF instead"
    }
    return [[$db getChip] getBlock]
  }
  if { !$::lefs_read } {
    foreach lef $::lefs {
      read_lef $lef
    }
    set ::lefs_read 1
  }
  set chip [[ord::get_db] getChip]
  if { $chip != "NULL" } {
    odb::dbChip_destroy $chip
  }
  if { [catch { read_def $file } message] } {
    stop "cannot read $file ($message)"
  }
  return [ord::get_db_block]
}

# Find the edge of an instance that most of its signal pins lie on
proc pin_edge { inst } {
  set box [$inst getBBox]
  set count [dict create south 0 north 0 west 0 east 0]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [$iterm getBBox]
    set gaps [list south [expr { [$pin yMin] - [$box yMin] }] north [expr { [$box yMax] - [$pin yMax] }] \
      west [expr { [$pin xMin] - [$box xMin] }] east [expr { [$box xMax] - [$pin xMax] }]]
    dict incr count [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
}

# Tell physical-only cells from logic
proc physical_only { master } {
  return [expr { [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}
    || [string match *fill* [$master getName]] || [string match *decap* [$master getName]] }]
}

# Measure the area of a union of rectangles over a grid of their edges
proc union_area { rects } {
  set xs {}
  set ys {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for { set i 0 } { $i < [llength $xs] - 1 } { incr i } {
    for { set j 0 } { $j < [llength $ys] - 1 } { incr j } {
      set cx [expr { ([lindex $xs $i] + [lindex $xs [expr { $i + 1 }]]) / 2.0 }]
      set cy [expr { ([lindex $ys $j] + [lindex $ys [expr { $j + 1 }]]) / 2.0 }]
      foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if { $cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2 } {
          set area [expr { $area + double([lindex $xs [expr { $i + 1 }]] - [lindex $xs $i]) \
            * ([lindex $ys [expr { $j + 1 }]] - [lindex $ys $j]) }]
          break
        }
      }
    }
  }
  return $area
}

set block [read_layout $top_layout]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc microns { value } {
  return [expr { round($value * $::dbu) }]
}
puts "check_top_floorplan: top [$block getName], [llength [$block getInsts]] instances"

# Check the die area and aspect ratio
set die_mm2 [expr { double([$die dx]) * [$die dy] / $dbu / $dbu / 1e6 }]
set aspect [expr { double([$die dx]) / [$die dy] }]
set die_figure "[um [$die dx]] x [um [$die dy]] um"
if { $die_mm2 < $die_area_limit } {
  pass [format "die area %.3f mm2 (%s), under %.0f mm2" $die_mm2 $die_figure $die_area_limit]
} else {
  fail [format "die area %.3f mm2 (%s), limit under %.0f mm2" $die_mm2 $die_figure $die_area_limit]
}
lassign $aspect_band low high
if { $aspect >= $low && $aspect < $high } {
  pass [format "aspect ratio %.3f:1, within %.2f to %.2f" $aspect $low $high]
} else {
  fail [format "aspect ratio %.3f:1, outside %.2f to %.2f" $aspect $low $high]
}

# Find the partitions and the counter memories
set engines [dict create]
set counters [dict create]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] == "pcl_engine" } {
    if { [regexp {^u_engine(\d+)$} [$inst getName] -> index] } {
      dict set engines $index $inst
    } else {
      fail "partition [$inst getName] has no engine number in its name"
    }
  } elseif { [$master isBlock] } {
    if { [string match RM_IHPSG13_1P_512x32* [$master getName]] && [regexp {counter\\?\[(\d+)\\?\]} [$inst getName] -> index] } {
      dict set counters $index $inst
    } else {
      fail "macro [$inst getName] ([$master getName]) is not in the plan"
    }
  } elseif { ![physical_only $master] } {
    lappend cells $inst
  }
}
if { [lsort [dict keys $engines]] != {0 1 2 3} } {
  stop "partitions u_engine0 to u_engine3 expected, found [lsort [dict keys $engines]]"
}

# Check each partition's outline, orientation, corner and port edge
set partition_width [microns $::env(PARTITION_WIDTH)]
set partition_height [microns $::env(PARTITION_HEIGHT)]
set rows [dict create north {} south {}]
foreach {index plan} $engine_plan {
  lassign $plan side row orient
  set inst [dict get $engines $index]
  set box [$inst getBBox]
  set name [$inst getName]
  set problems {}
  if { [[$inst getMaster] getWidth] != $partition_width || [[$inst getMaster] getHeight] != $partition_height } {
    lappend problems "outline [um [[$inst getMaster] getWidth]] x [um [[$inst getMaster] getHeight]] um,\
      planned $::env(PARTITION_WIDTH) x $::env(PARTITION_HEIGHT)"
  }
  if { [$inst getOrient] != $orient } {
    lappend problems "placed [$inst getOrient], planned $orient"
  }
  set x [expr { $side == "west" ? [$box xMin] - [$die xMin] : [$die xMax] - [$box xMax] }]
  set y [expr { $row == "south" ? [$box yMin] - [$die yMin] : [$die yMax] - [$box yMax] }]
  if { $x != 0 || $y != 0 } {
    lappend problems "[um $x] um and [um $y] um off the $row-$side corner"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend problems "not fixed ([$inst getPlacementStatus])"
  }
  set facing [expr { $row == "north" ? "south" : "north" }]
  set edge [pin_edge $inst]
  if { $edge != $facing } {
    lappend problems "ports on its $edge edge, away from the spine"
  }
  if { $problems == {} } {
    pass "$name $orient at the $row-$side corner, ports on its $edge edge toward the spine"
  } else {
    fail "$name: [join $problems {, }]"
  }
  dict lappend rows $row $inst
}

# Check that both rows abut the spine and measure it
set spine_bottom {}
foreach inst [dict get $rows south] {
  lappend spine_bottom [[$inst getBBox] yMax]
}
set spine_top {}
foreach inst [dict get $rows north] {
  lappend spine_top [[$inst getBBox] yMin]
}
set spine_bottom [lsort -integer -unique $spine_bottom]
set spine_top [lsort -integer -unique $spine_top]
if { [llength $spine_bottom] != 1 || [llength $spine_top] != 1 } {
  stop "the partitions of a row do not share the spine edge (south row [lmap y $spine_bottom {um $y}],\
    north row [lmap y $spine_top {um $y}])"
}
pass "both rows abut the spine, from y [um $spine_bottom] to [um $spine_top] um"
set spine_height [expr { $spine_top - $spine_bottom }]
if { $spine_height == [microns $::env(SPINE_HEIGHT)] } {
  pass "spine height [um $spine_height] um, as planned"
} else {
  fail "spine height [um $spine_height] um, planned $::env(SPINE_HEIGHT) um"
}

# Check the channel between the west and east partitions of each row
set channels [dict create]
foreach row {north south} {
  set west_edge {}
  set east_edge {}
  foreach inst [dict get $rows $row] {
    set box [$inst getBBox]
    if { [$box xMin] == [$die xMin] } {
      set west_edge [$box xMax]
    } else {
      set east_edge [$box xMin]
    }
  }
  if { $west_edge == {} || $east_edge == {} } {
    fail "the $row row has no west and east partition pair"
    continue
  }
  set width [expr { $east_edge - $west_edge }]
  dict set channels $row [list $west_edge $east_edge]
  set figure "$row channel [um $width] um (floorplan $::env(CHANNEL_WIDTH) um, limit $channel_limit um)"
  if { $width > [microns $channel_limit] || $width != [microns $::env(CHANNEL_WIDTH)] } {
    fail $figure
  } else {
    pass $figure
  }
}

# Check each counter memory against its engine
lassign $::env(COUNTER_HALO) pin_halo side_halo
set keepouts {}
if { [lsort [dict keys $counters]] != {0 1 2 3} } {
  fail "counter memories 0 to 3 expected, found [lsort [dict keys $counters]]"
}
dict for {index inst} $counters {
  set box [$inst getBBox]
  set name "counter $index"
  set problems {}
  lassign [dict get $engine_plan $index] side row
  set edge [pin_edge $inst]
  if { [$inst getOrient] ni {R0 MX MY R180} } {
    lappend problems "rotated [$inst getOrient]"
  } elseif { [$inst getOrient] != [dict get $counter_plan $index] } {
    lappend problems "placed [$inst getOrient], planned [dict get $counter_plan $index]"
  }
  if { $edge != $row } {
    lappend problems "pins on its $edge edge, engine $index lies $row"
  }
  set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
  if { ($side == "west") != ($centre < $middle) } {
    lappend problems "not in the $side half with engine $index"
  }
  set grow [dict create south [microns $side_halo] north [microns $side_halo]]
  dict set grow $edge [microns $pin_halo]
  set keepout [list [expr { [$box xMin] - [microns $side_halo] }] [expr { [$box yMin] - [dict get $grow south] }] \
    [expr { [$box xMax] + [microns $side_halo] }] [expr { [$box yMax] + [dict get $grow north] }]]
  lappend keepouts $keepout
  if { [lindex $keepout 1] < $spine_bottom || [lindex $keepout 3] > $spine_top
       || [lindex $keepout 0] < [$die xMin] || [lindex $keepout 2] > [$die xMax] } {
    lappend problems "it or its halo leaves the spine"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend problems "not fixed ([$inst getPlacementStatus])"
  }
  if { $problems == {} } {
    pass "$name [$inst getOrient] at ([um [$box xMin]], [um [$box yMin]]) in the spine, pins $edge toward engine $index"
  } else {
    fail "$name ([$inst getName]): [join $problems {, }]"
  }
}

# Check that every signal port is on its side
set counts [dict create west 0 east 0 south 0]
set misplaced 0
set unplanned 0
set south_channel [dict get $channels south]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} $port_sides {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set side $edge
      }
    }
  }
  if { $side == "" } {
    if { $unplanned < 5 } {
      fail "port $name is on no side of the plan"
    }
    incr unplanned
    continue
  }
  set box [$bterm getBBox]
  switch $side {
    west {
      set ok [expr { [$box xMin] == [$die xMin] && [$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top }]
    }
    east {
      set ok [expr { [$box xMax] == [$die xMax] && [$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top }]
    }
    south {
      set ok [expr { [$box yMin] == [$die yMin]
        && [$box xMin] >= [lindex $south_channel 0] && [$box xMax] <= [lindex $south_channel 1] }]
    }
  }
  if { $ok } {
    dict incr counts $side
  } else {
    if { $misplaced < 5 } {
      fail "port $name at ([um [$box xMin]], [um [$box yMin]]) is off its place, the $side side"
    }
    incr misplaced
  }
  if { $name == "clk" } {
    set along [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set middle [expr { ([lindex $south_channel 0] + [lindex $south_channel 1]) / 2 }]
    if { abs($along - $middle) <= [microns $clk_tolerance] } {
      pass "port clk at the middle of the south channel, x [um $along] um"
    } else {
      fail "port clk at x [um $along] um, [um [expr { $along - $middle }]] um from the middle of the south channel"
    }
  }
}
if { $misplaced == 0 && $unplanned == 0 } {
  pass "ports on their sides: [dict get $counts west] west and [dict get $counts east] east within the spine,\
    [dict get $counts south] south in the channel"
} else {
  fail "$misplaced ports off their side, $unplanned ports outside the plan"
}

# Sort the top's cells into spine, channels and partitions
set spine_cells 0
set spine_area 0.0
set channel_cells 0
set stray_cells 0
set unplaced 0
foreach inst $cells {
  if { ![$inst isPlaced] } {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set master [$inst getMaster]
  if { [$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top } {
    incr spine_cells
    set spine_area [expr { $spine_area + double([$master getWidth]) * [$master getHeight] }]
  } elseif { [$box xMin] >= [lindex $south_channel 0] && [$box xMax] <= [lindex $south_channel 1] } {
    incr channel_cells
  } else {
    if { $stray_cells < 5 } {
      fail "cell [$inst getName] at ([um [$box xMin]], [um [$box yMin]]) lies over a partition"
    }
    incr stray_cells
  }
}
if { $unplaced > 0 } {
  fail "$unplaced of [llength $cells] cells are not placed"
}
if { $stray_cells == 0 } {
  pass "$spine_cells cells in the spine, $channel_cells in the channels, none over a partition"
} else {
  fail "$stray_cells cells lie over partitions"
}

# Report the spine's utilization over the area that the counters and their halos leave
set spine_total [expr { double([$die dx]) * $spine_height }]
set spine_blocked [union_area $keepouts]
set spine_free [expr { $spine_total - $spine_blocked }]
if { $spine_cells == 0 || $spine_free <= 0 } {
  fail "spine utilization cannot be measured ($spine_cells cells, [mm2 $spine_free] mm2 free)"
} else {
  set utilization [expr { 100.0 * $spine_area / $spine_free }]
  set figure [format "spine utilization %.1f%%: cells %s mm2 over %s mm2 (spine %s mm2, counters and halos %s mm2)" \
    $utilization [mm2 $spine_area] [mm2 $spine_free] [mm2 $spine_total] [mm2 $spine_blocked]]
  if { $utilization <= 100.0 } {
    pass $figure
  } else {
    fail $figure
  }
}

# Read the engine and its floorplan plan
source $::env(ENGINE_FLOORPLAN_SETTINGS)
set block [read_layout $::env(ENGINE_LAYOUT)]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts "check_top_floorplan: engine [$block getName], [llength [$block getInsts]] instances"

# Build each engine macro's halo as the engine's flow does
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { ![physical_only $master] } {
    set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
  }
}
if { $macros == {} } {
  stop "the engine layout holds no SRAM"
}
set halos {}
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set grow [dict create south [microns $::macro_halo_side] north [microns $::macro_halo_side] \
    west [microns $::macro_halo_side] east [microns $::macro_halo_side]]
  dict set grow [pin_edge $inst] [microns $::macro_halo_pin]
  dict set halos [$inst getName] $grow
  lappend keepouts [list \
    [expr { max([$core xMin], [$box xMin] - [dict get $grow west]) }] \
    [expr { max([$core yMin], [$box yMin] - [dict get $grow south]) }] \
    [expr { min([$core xMax], [$box xMax] + [dict get $grow east]) }] \
    [expr { min([$core yMax], [$box yMax] + [dict get $grow north]) }]]
}

# Report the engine's utilization as the floorplan defines it
set core_area [expr { double([$core dx]) * [$core dy] }]
set blocked [union_area $keepouts]
set free_area [expr { $core_area - $blocked }]
set utilization [expr { 100.0 * $cell_area / $free_area }]
lassign $::utilization_band low high
set figure [format "engine utilization as placed %.1f%% (target %.0f%%, band %.0f%% to %.0f%%): cells %s mm2 over %s mm2\
  (core %s mm2, SRAMs and halos %s mm2)" $utilization $::utilization_target $low $high \
  [mm2 $cell_area] [mm2 $free_area] [mm2 $core_area] [mm2 $blocked]]
if { $utilization >= $low && $utilization <= $high } {
  pass $figure
} else {
  fail $figure
}

# Check the engine's starting utilization from its synthesized netlist with every flop as its scan twin
if { ![info exists ::env(ENGINE_NETLIST)] || ![file readable $::env(ENGINE_NETLIST)] } {
  fail "engine starting utilization not measured, the synthesized netlist is not given in ENGINE_NETLIST"
} else {
  set masters [dict create]
  set netlist [open $::env(ENGINE_NETLIST)]
  while { [gets $netlist line] >= 0 } {
    if { [regexp {^\s+(sg13g2_\w+)\s} $line -> name] } {
      dict incr masters $name
    }
  }
  close $netlist
  set start_area 0.0
  set missing {}
  set swapped 0
  dict for {name count} $masters {
    set twin [regsub {^sg13g2_df} $name sg13g2_sdf]
    if { $twin != $name && [[$block getDataBase] findMaster $twin] != "NULL" } {
      set name $twin
      incr swapped $count
    }
    set master [[$block getDataBase] findMaster $name]
    if { $master == "NULL" } {
      lappend missing $name
    } elseif { ![physical_only $master] } {
      set start_area [expr { $start_area + $count * double([$master getWidth]) * [$master getHeight] }]
    }
  }
  set start [expr { 100.0 * $start_area / $free_area }]
  set figure [format "engine starting utilization %.1f%% (target %.0f%% within %.0f point): synthesized cells with %d scan flops\
    %s mm2 over %s mm2" $start $::utilization_target $start_tolerance $swapped [mm2 $start_area] [mm2 $free_area]]
  if { $missing != {} } {
    fail "engine starting utilization not measured, no LEF view of [join $missing {, }]"
  } elseif { abs($start - $::utilization_target) <= $start_tolerance } {
    pass $figure
  } else {
    fail $figure
  }
}

# Report the engine's bands between the SRAMs, from south to north
set column [lsort -command { apply { { a b } { expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] } } } } $macros]
set below [$core yMin]
set below_halo 0
set below_name "core edge"
foreach inst [concat $column [list {}]] {
  if { $inst == {} } {
    set above [$core yMax]
    set above_halo 0
    set above_name "core edge"
  } else {
    set above [[$inst getBBox] yMin]
    set above_halo [dict get $halos [$inst getName] south]
    set above_name [$inst getName]
  }
  set gap [expr { $above - $below }]
  set free [expr { $gap - $below_halo - $above_halo }]
  set figure "engine band [um $gap] um between $below_name and $above_name, [um $free] um free of halos"
  if { $free >= 0 } {
    pass $figure
  } else {
    fail "$figure (halos overlap)"
  }
  if { $inst != {} } {
    set below [[$inst getBBox] yMax]
    set below_halo [dict get $halos [$inst getName] north]
    set below_name [$inst getName]
  }
}

# Report the logic column beside the SRAMs
set column_west [$core xMin]
set column_east [$core xMax]
foreach inst $column {
  set box [$inst getBBox]
  if { $::macro_edge == "west" } {
    set column_west [expr { max($column_west, [$box xMax] + [dict get $halos [$inst getName] east]) }]
  } else {
    set column_east [expr { min($column_east, [$box xMin] - [dict get $halos [$inst getName] west]) }]
  }
}
set width [expr { $column_east - $column_west }]
if { $width > 0 } {
  pass "engine logic column [um $width] um wide beside the SRAMs and their halos"
} else {
  fail "engine logic column [um $width] um wide beside the SRAMs and their halos"
}

if { $failures > 0 } {
  puts "check_top_floorplan: $failures failed"
  exit 1
}
puts "check_top_floorplan: all passed"
exit 0
