# Floorplan and scan check

set failures 0
set notes 0

proc pass { message } {
  puts "check_floorplan: ok    $message"
}
proc fail { message } {
  incr ::failures
  puts "check_floorplan: FAIL  $message"
}
proc um { value } {
  return [format %.2f [expr { double($value) / $::dbu }]]
}

# Read the settings, the libraries and the layout
foreach name {TECH_LEF SC_LEF FLOORPLAN_SETTINGS MAX_ROUTING_LAYER} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "check_floorplan: FAIL  $name is not set"
    exit 1
  }
}
if { [info exists ::env(CHECK_DEF)] } {
  set def_file $::env(CHECK_DEF)
} else {
  set def_file $::env(RESULTS_DIR)/3_place.def
}
set lefs [list $::env(TECH_LEF) $::env(SC_LEF)]
if { [info exists ::env(ADDITIONAL_LEFS)] } {
  lappend lefs {*}$::env(ADDITIONAL_LEFS)
}
foreach file [concat $lefs [list $def_file $::env(FLOORPLAN_SETTINGS)]] {
  if { ![file readable $file] } {
    puts "check_floorplan: FAIL  cannot read $file"
    exit 1
  }
}
puts "check_floorplan: reading $def_file"
if { [catch {
  source $::env(FLOORPLAN_SETTINGS)
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def_file
} message] } {
  puts "check_floorplan: FAIL  $message"
  exit 1
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]

# Split the instances into macros, logic cells and physical-only cells
set macros {}
set cells {}
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { ![string match *fill* [$master getName]] && ![string match *decap* [$master getName]] } {
    lappend cells $inst
    if { [$inst isPlaced] } {
      incr placed_cells
    }
  }
}
set placed [expr { [llength $cells] > 0 && $placed_cells == [llength $cells] }]
puts "check_floorplan: [llength $macros] macros, [llength $cells] cells, $placed_cells placed"

# Find the edge that carries a master's signal pins
proc pin_edge_of_master { master } {
  set count [dict create bottom 0 top 0 left 0 right 0]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set gaps [list bottom [$box yMin] top [expr { [$master getHeight] - [$box yMax] }] \
          left [$box xMin] right [expr { [$master getWidth] - [$box xMax] }]]
        dict incr count [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
      }
    }
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
}

# Check macro orientation, grid and the column on the outer edge
set column_x {}
foreach inst $macros {
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  if { $orient ni {R0 MX} } {
    fail "macro [$inst getName] is placed $orient, only R0 and MX are allowed"
  }
  if { $x % $grid != 0 || $y % $grid != 0 } {
    fail "macro [$inst getName] is off the manufacturing grid at ([um $x], [um $y])"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
  lappend column_x [expr { $::macro_edge == "west" ? [[$inst getBBox] xMin] : [[$inst getBBox] xMax] }]
}
set edge_x [expr { $::macro_edge == "west" ? [$core xMin] : [$core xMax] }]
if { [llength $macros] != [llength $::macro_column] } {
  fail "[llength $macros] macros placed, [llength $::macro_column] planned"
} elseif { [llength [lsort -unique $column_x]] != 1 || [lindex $column_x 0] != $edge_x } {
  fail "macros are not in one column on the $::macro_edge core edge"
} else {
  pass "[llength $macros] macros in one column on the $::macro_edge core edge"
}

# Check each planned macro's orientation
foreach entry $::macro_column {
  lassign $entry pattern index orient space
  set names {}
  foreach inst $macros {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      lappend names [$inst getName]
    }
  }
  set names [lsort -dictionary $names]
  if { $index >= [llength $names] } {
    fail "no instance $index of $pattern"
    continue
  }
  set inst [$block findInst [lindex $names $index]]
  if { [$inst getOrient] != $orient } {
    fail "macro [$inst getName] is [$inst getOrient], planned $orient"
  }
}

# Build the halo of each macro as the flow does
set flip_y {bottom top top bottom left left right right}
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set pin_side [pin_edge_of_master [$inst getMaster]]
  if { [$inst getOrient] == "MX" } {
    set pin_side [dict get $flip_y $pin_side]
  }
  set side [expr { round($::macro_halo_side * $dbu) }]
  set grow [dict create bottom $side top $side left $side right $side]
  dict set grow $pin_side [expr { round($::macro_halo_pin * $dbu) }]
  lappend keepouts [list \
    [expr { max([$core xMin], [$box xMin] - [dict get $grow left]) }] \
    [expr { max([$core yMin], [$box yMin] - [dict get $grow bottom]) }] \
    [expr { min([$core xMax], [$box xMax] + [dict get $grow right]) }] \
    [expr { min([$core yMax], [$box yMax] + [dict get $grow top]) }]]
}

# Check that no cell stands in a halo
set intruders 0
foreach inst $cells {
  if { ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach rect $keepouts {
    lassign $rect x1 y1 x2 y2
    if { [$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1 } {
      if { $intruders < 5 } {
        fail "cell [$inst getName] lies in a macro halo"
      }
      incr intruders
      break
    }
  }
}
if { $intruders == 0 } {
  pass "macro halos are free of cells"
} else {
  fail "$intruders cells lie in macro halos"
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
  set area 0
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

# Check utilization over the core less the macros and their halos
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
}
set core_area [expr { double([$core dx]) * [$core dy] }]
set blocked [union_area $keepouts]
set free_area [expr { $core_area - $blocked }]
set utilization [expr { 100.0 * $cell_area / $free_area }]
lassign $::utilization_band low high
set figures [format "cells %.0f um2, core %.0f um2, macros and halos %.0f um2" \
  [expr { $cell_area / $dbu / $dbu }] [expr { $core_area / $dbu / $dbu }] [expr { $blocked / $dbu / $dbu }]]
puts "check_floorplan: $figures"
if { $utilization < $low || $utilization > $high } {
  fail [format "utilization %.1f%% is outside %.0f%% to %.0f%%" $utilization $low $high]
} else {
  pass [format "utilization %.1f%% (target %.0f%%, band %.0f%% to %.0f%%)" \
    $utilization $::utilization_target $low $high]
}

# Check that every signal port is on its edge and the centre port in the middle
set off_edge 0
set signal_ports 0
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if { $boxes == {} } {
    fail "port [$bterm getName] has no pin shape"
    continue
  }
  if { [$bterm getSigType] in {POWER GROUND} } {
    foreach box $boxes {
      if { [[$box getTechLayer] getName] != $::supply_pin_layer } {
        fail "supply pin [$bterm getName] is on [[$box getTechLayer] getName]"
        break
      }
    }
    continue
  }
  incr signal_ports
  set box [lindex $boxes 0]
  switch $::pin_edge {
    south { set on_edge [expr { [$box yMin] == [$die yMin] }] }
    north { set on_edge [expr { [$box yMax] == [$die yMax] }] }
    west { set on_edge [expr { [$box xMin] == [$die xMin] }] }
    east { set on_edge [expr { [$box xMax] == [$die xMax] }] }
  }
  if { !$on_edge } {
    if { $off_edge < 5 } {
      fail "port [$bterm getName] is not on the $::pin_edge edge"
    }
    incr off_edge
  }
  if { [[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $::top_signal_layer] getRoutingLevel] } {
    fail "port [$bterm getName] is above $::top_signal_layer"
  }
  if { [$bterm getName] == $::pin_centre } {
    set middle [expr { $::pin_edge in {south north} ? ([$die xMin] + [$die xMax]) / 2 : ([$die yMin] + [$die yMax]) / 2 }]
    set along [expr { $::pin_edge in {south north} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2 }]
    if { abs($along - $middle) > round($::pin_pitch * $dbu) } {
      fail "port $::pin_centre is [um [expr { $along - $middle }]] um from the middle of its edge"
    } else {
      pass "port $::pin_centre is at the middle of the $::pin_edge edge"
    }
  }
}
if { $off_edge == 0 && $signal_ports > 0 } {
  pass "$signal_ports signal ports on the $::pin_edge edge"
} elseif { $signal_ports == 0 } {
  fail "the layout has no signal ports"
} else {
  fail "$off_edge ports off the $::pin_edge edge"
}

# Check the routing layer setting and any wires above it
if { $::env(MAX_ROUTING_LAYER) != $::top_signal_layer } {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the level routes up to $::top_signal_layer"
}
set top_level [[$tech findLayer $::top_signal_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL" } {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while { [$decoder next] != $odb::dbWireDecoder_END_DECODE } {
    set layer [$decoder getLayer]
    if { $layer != "NULL" && [$layer getRoutingLevel] > $top_level } {
      incr high_wires
      break
    }
  }
}
if { $high_wires == 0 } {
  pass "no signal wire or port above $::top_signal_layer"
} else {
  fail "$high_wires signal nets have wires above $::top_signal_layer"
}

# Follow a net through buffers to the scan data pins it reaches
proc scan_loads { net } {
  set loads {}
  set pending [list $net]
  while { $pending != {} } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] == "SCD" } {
        lappend loads $inst
      } elseif { [regexp {_(buf|dlygate)} [[$inst getMaster] getName]] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $loads
}
proc reaches_port { net port } {
  set pending [list $net]
  while { $pending != {} } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] == $port } {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isOutputSignal] && [regexp {_(buf|dlygate)} [[$inst getMaster] getName]] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return 0
}

proc driven_by_port { net port } {
  for { set depth 0 } { $depth < 8 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] == $port } {
        return 1
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] && [regexp {_(buf|inv|dlygate)} [[$inst getMaster] getName]] } {
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] && [$input getNet] != "NULL" } {
            set next [$input getNet]
          }
        }
      }
    }
    if { $next == "" } {
      return 0
    }
    set net $next
  }
  return 0
}

# Check that every flop is a scan flop and the chains run port to port
set scan_flops 0
set plain_flops 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if { [string match sg13g2_sdf* $name] } {
    incr scan_flops
  } elseif { [regexp {^sg13g2_df} $name] } {
    incr plain_flops
  }
}
if { $plain_flops > 0 } {
  fail "$plain_flops flops are not scan flops"
}
if { !$placed } {
  puts "check_floorplan: note  cells are not placed, so chains are not traced"
} else {
  set in_chains 0
  for { set chain 0 } { $chain < $::scan_chain_count } { incr chain } {
    set in_port "$::scan_in_port\[$chain\]"
    set out_port "$::scan_out_port\[$chain\]"
    set bterm [$block findBTerm $in_port]
    if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
      fail "chain $chain has no $in_port"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    while { 1 } {
      set loads [scan_loads $net]
      if { [llength $loads] == 0 } {
        break
      }
      if { [llength $loads] > 1 } {
        fail "chain $chain forks after [expr { $last == {} ? $in_port : [$last getName] }]"
        break
      }
      set last [lindex $loads 0]
      incr length
      if { $length > $scan_flops } {
        fail "chain $chain loops"
        break
      }
      set net [[$last findITerm Q] getNet]
      if { $net == "NULL" } {
        break
      }
    }
    if { $last == "" || $net == "NULL" || ![reaches_port $net $out_port] } {
      fail "chain $chain does not reach $out_port after $length flops"
      continue
    }
    set data [[$last findITerm D] getNet]
    if { $data != "NULL" && [driven_by_port $data rst_n] } {
      fail "chain $chain ends on [$last getName], the first stage of the reset synchronizer"
    }
    pass "chain $chain: $in_port to $out_port through $length flops"
    incr in_chains $length
  }
  if { $in_chains != $scan_flops } {
    fail "the chains hold $in_chains of $scan_flops scan flops"
  }
}

if { $failures > 0 } {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
