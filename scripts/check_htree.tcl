# Routed H-tree check of the top

set failures 0
set rule_name clk_htree
set pin_reach 5.0
set pin_allowance 10.0
set plan_layers {horizontal Metal5 vertical TopMetal1}
set report_limit 10

proc note { message } {
  puts "check_htree: $message"
}
proc pass { message } {
  puts "check_htree: PASS  $message"
}
proc fail { message } {
  incr ::failures
  puts "check_htree: FAIL  $message"
}
proc finish {} {
  if { $::failures > 0 } {
    puts "check_htree: $::failures failed"
    exit 1
  }
  puts "check_htree: all passed"
  exit 0
}

# Read the routed layout
foreach name {HTREE_LAYOUT LEF_FILES} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
    finish
  }
}
set layout $::env(HTREE_LAYOUT)
foreach file [concat $::env(LEF_FILES) [list $layout]] {
  if { ![file readable $file] } {
    fail "cannot read $file"
    finish
  }
}
note "reading $layout"
if { [file extension $layout] eq ".odb" } {
  if { [catch { read_db $layout } message] } {
    fail "cannot read $layout ($message), give its DEF instead"
    finish
  }
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $layout
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc um { value } {
  format %.1f [expr { $value / double($::dbu) }]
}

# Sort the H-tree nets by the names that the H-tree script gives them
set classes [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if { ![string match clk_htree_* $name] } {
    continue
  }
  if { [regexp {^clk_htree_(root|trunk_\d+)$} $name] } {
    set class trunk
  } elseif { [regexp {^clk_htree_(centre|west|east)(_\d+)?$} $name] } {
    set class branch
  } elseif { [regexp {^clk_htree_u_engine\d+$} $name] } {
    set class stub
  } elseif { [regexp {_delay_\d+$} $name] } {
    set class delay
  } elseif { [regexp {^clk_htree_(registers|inputs)$} $name] } {
    set class registers
  } elseif { [regexp {^clk_htree_memor} $name] } {
    set class counters
  } else {
    set class other
  }
  dict lappend classes $class $net
}
foreach class {trunk branch stub delay registers counters other} {
  if { ![dict exists $classes $class] } {
    dict set classes $class {}
  }
}
note "H-tree nets: [join [lmap class [dict keys $classes] { expr {"[llength [dict get $classes $class]] $class"} }] {, }]"
if { [llength [dict get $classes trunk]] == 0 || [llength [dict get $classes branch]] < 3
     || [llength [dict get $classes stub]] != 4 } {
  fail "expected a trunk, the centre, west and east branches and four stubs"
  finish
}

# Find the channel and the spine between the partitions
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "pcl_engine" } {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if { [llength $partitions] != 4 } {
  fail "expected four pcl_engine partitions, found [llength $partitions]"
  finish
}
set centre_x [expr { ([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2 }]
set centre_y [expr { ([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2 }]
set channel_left [tcl::mathfunc::max {*}[lmap box $partitions { expr { [lindex $box 2] < $centre_x ? [lindex $box 2] : [continue] } }]]
set channel_right [tcl::mathfunc::min {*}[lmap box $partitions { expr { [lindex $box 0] > $centre_x ? [lindex $box 0] : [continue] } }]]
set spine_bottom [tcl::mathfunc::max {*}[lmap box $partitions { expr { [lindex $box 3] < $centre_y ? [lindex $box 3] : [continue] } }]]
set spine_top [tcl::mathfunc::min {*}[lmap box $partitions { expr { [lindex $box 1] > $centre_y ? [lindex $box 1] : [continue] } }]]
note "channel x [um $channel_left] to [um $channel_right] um below y [um $spine_bottom] um,\
  spine y [um $spine_bottom] to [um $spine_top] um"

proc region { x1 y1 x2 y2 } {
  set x [expr { ($x1 + $x2) / 2 }]
  set y [expr { ($y1 + $y2) / 2 }]
  if { $y >= $::spine_bottom && $y <= $::spine_top } {
    return spine
  }
  if { $y < $::spine_bottom && $x >= $::channel_left && $x <= $::channel_right } {
    return channel
  }
  return outside
}

# Check the clock rule against the layers' own width and spacing. The thick top
# layers keep their own, which is already 1.64 um on TopMetal1.
set thick_layers {TopMetal1 TopMetal2}
set routing_layers {}
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    lappend routing_layers $layer
  }
}
set rule [$block findNonDefaultRule $rule_name]
set rule_width [dict create]
set rule_spacing [dict create]
if { $rule eq "NULL" } {
  fail "the layout has no non-default rule $rule_name"
} else {
  set wrong {}
  foreach layer $routing_layers {
    set layer_rule [$rule getLayerRule $layer]
    if { $layer_rule eq "NULL" } {
      lappend wrong "[$layer getName] missing"
      continue
    }
    dict set rule_width [$layer getName] [$layer_rule getWidth]
    dict set rule_spacing [$layer getName] [$layer_rule getSpacing]
    set factor [expr { [$layer getName] in $thick_layers ? 1 : 2 }]
    if { [$layer_rule getWidth] != $factor * [$layer getWidth] || [$layer_rule getSpacing] != $factor * [$layer getSpacing] } {
      lappend wrong "[$layer getName] [$layer_rule getWidth]/[$layer_rule getSpacing] against\
        [$layer getWidth]/[$layer getSpacing] times $factor"
    }
  }
  if { [llength $wrong] } {
    fail "rule $rule_name is not double width and spacing on the thin layers and the layers' own on [join $thick_layers { and }]: [join $wrong {, }]"
  } else {
    pass "rule $rule_name doubles width and spacing on [expr {[llength $routing_layers] - [llength $thick_layers]}] thin layers and keeps the own on [join $thick_layers { and }]"
  }
}

# Decode each net's wire into segments
# A path without a rule on a net with one is a taper at default width, which
# the router uses for pin access.
proc segments { net } {
  set wire [$net getWire]
  set result {}
  if { $wire eq "NULL" } {
    return $result
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while { [$iterator getNextPath $path] } {
    set tapered [expr { [$path cget -rule] eq "NULL" }]
    set previous [$path cget -point]
    while { [$iterator getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      set point [$path_shape cget -point]
      if { ![$shape isVia] } {
        set dx [expr { abs([$point getX] - [$previous getX]) }]
        set dy [expr { abs([$point getY] - [$previous getY]) }]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        lappend result [dict create layer [[$path_shape cget -layer] getName] \
          direction [expr { $dx > 0 ? "horizontal" : "vertical" }] length [expr { $dx + $dy }] \
          width [expr { min([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) }] \
          tapered $tapered box $box ends [list [$previous getX] [$previous getY] [$point getX] [$point getY]]]
      }
      set previous $point
    }
  }
  return $result
}

proc pin_boxes { net } {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc near_pin { x y boxes reach } {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if { $x >= $x1 - $reach && $x <= $x2 + $reach && $y >= $y1 - $reach && $y <= $y2 + $reach } {
      return 1
    }
  }
  return 0
}

# Measure each net and check its rule, tapers and layers
# The plan puts the trunk and the stubs, which run vertically, on TopMetal1 and
# the branches, which run horizontally, on Metal5, so every planned net is held
# to Metal5 across and TopMetal1 along. The vertical ends of the west and east
# branch nets are the stubs to the partition pins, because the stub buffers
# stand at the pins. Each pin leaves 10 um on other layers for its access.
set planned_classes {trunk branch stub}
set checked_classes {trunk branch stub registers counters delay other}
set reach [expr { round($pin_reach * $dbu) }]
set rows {}
set wide {}
set unruled [dict create]
foreach class $checked_classes {
  foreach net [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } [dict get $classes $class]] {
    set name [$net getName]
    set net_rule [$net getNonDefaultRule]
    set has_rule [expr { $net_rule ne "NULL" && [$net_rule getName] eq $rule_name }]
    set pieces [segments $net]
    if { ![llength $pieces] } {
      fail "$name has no routed wire"
      continue
    }
    set boxes [pin_boxes $net]
    set layers [dict create]
    set regions [dict create]
    set off_layers [dict create]
    set total 0
    set planned 0
    set stray_taper 0
    set narrow 0
    foreach piece $pieces {
      dict with piece {
        dict incr layers $layer $length
        dict incr regions [region {*}$box] $length
        incr total $length
        if { [dict get $plan_layers $direction] eq $layer } {
          incr planned $length
        } elseif { $length > 0 } {
          dict incr off_layers "$layer $direction" $length
        }
        if { $has_rule && $tapered } {
          lassign $ends x1 y1 x2 y2
          if { ![near_pin $x1 $y1 $boxes $reach] || ![near_pin $x2 $y2 $boxes $reach] } {
            incr stray_taper $length
          }
        } elseif { $has_rule && [dict exists $rule_width $layer] && $width < [dict get $rule_width $layer] } {
          incr narrow $length
        }
        if { $has_rule && !$tapered } {
          lappend wide [list $name $layer $box]
        }
      }
    }
    if { !$has_rule } {
      dict lappend unruled $class [list $name $total]
    } elseif { $stray_taper > 0 || $narrow > 0 } {
      set faults {}
      if { $stray_taper > 0 } {
        lappend faults "[um $stray_taper] um tapered to default width more than $pin_reach um from its pins"
      }
      if { $narrow > 0 } {
        lappend faults "[um $narrow] um narrower than the rule"
      }
      fail "$name ($class): [join $faults {, }]"
    }
    set off_plan [expr { $total - $planned }]
    set allowance [expr { round($pin_allowance * $dbu) * [llength $boxes] }]
    set verdict -
    if { $class in $planned_classes } {
      set verdict [expr { $off_plan <= $allowance ? "plan" : "off plan" }]
      if { $off_plan > $allowance } {
        set off_list [lmap {key length} $off_layers { expr { "$key [um $length] um" } }]
        fail "$name ($class): [um $off_plan] of [um $total] um off the planned layers ([join $off_list {, }])"
      }
    }
    lappend rows [list $name $class [llength $boxes] $total $layers $regions \
      [expr { $has_rule ? $rule_name : "none" }] $verdict]
  }
}

dict for {class nets} $unruled {
  set lengths [lmap item $nets { lindex $item 1 }]
  fail "[llength $nets] $class nets carry no $rule_name rule, so their wire is at default width and spacing\
    ([um [tcl::mathfunc::min {*}$lengths]] to [um [tcl::mathfunc::max {*}$lengths]] um each,\
    [um [tcl::mathop::+ {*}$lengths]] um in all, first [lindex $nets 0 0])"
}

# Tabulate the wire per layer
set layer_names [lmap layer $routing_layers { $layer getName }]
set header [format "%-30s %-9s %4s %9s" net class pins total]
foreach layer $layer_names {
  append header [format " %9s" $layer]
}
append header [format " %8s %8s %9s %-9s %s" channel spine outside rule layers]
note "wire length in um"
note $header
foreach row $rows {
  lassign $row name class pins total layers regions rule_used verdict
  set line [format "%-30s %-9s %4d %9s" $name $class $pins [um $total]]
  foreach layer $layer_names {
    append line [format " %9s" [expr { [dict exists $layers $layer] ? [um [dict get $layers $layer]] : "-" }]]
  }
  foreach place {channel spine outside} {
    append line [format " %8s" [expr { [dict exists $regions $place] ? [um [dict get $regions $place]] : "-" }]]
  }
  append line [format " %-9s %s" $rule_used $verdict]
  note $line
}

# Check the spacing around the wide wires
# Every other net's wire and the power grid on the same layer, the H-tree's own
# nets included, are compared with each wide segment through buckets of 20 um,
# so only nearby shapes are measured. Instance pins and blockages are not compared.
set bucket [expr { 20 * $dbu }]
set buckets [dict create]
set index 0
foreach item $wide {
  lassign $item name layer box
  set spacing [dict get $rule_spacing $layer]
  lassign $box x1 y1 x2 y2
  for { set i [expr { ($x1 - $spacing) / $bucket }] } { $i <= ($x2 + $spacing) / $bucket } { incr i } {
    for { set j [expr { ($y1 - $spacing) / $bucket }] } { $j <= ($y2 + $spacing) / $bucket } { incr j } {
      dict lappend buckets "$layer,$i,$j" $index
    }
  }
  incr index
}
set wide_layers [lsort -unique [lmap item $wide { lindex $item 1 }]]
set close [dict create]
set shorts [dict create]
set nearest [dict create]
set examples {}
proc compare { other layer x1 y1 x2 y2 } {
  set seen {}
  for { set i [expr { $x1 / $::bucket }] } { $i <= $x2 / $::bucket } { incr i } {
    for { set j [expr { $y1 / $::bucket }] } { $j <= $y2 / $::bucket } { incr j } {
      if { ![dict exists $::buckets "$layer,$i,$j"] } {
        continue
      }
      foreach index [dict get $::buckets "$layer,$i,$j"] {
        if { $index in $seen } {
          continue
        }
        lappend seen $index
        lassign [lindex $::wide $index] name - box
        if { $name eq $other } {
          continue
        }
        lassign $box a1 b1 a2 b2
        set dx [expr { max(0, max($a1 - $x2, $x1 - $a2)) }]
        set dy [expr { max(0, max($b1 - $y2, $y1 - $b2)) }]
        set gap [expr { hypot($dx, $dy) }]
        set spacing [dict get $::rule_spacing $layer]
        if { $gap >= $spacing } {
          continue
        }
        set key "$name $layer"
        if { $dx == 0 && $dy == 0 } {
          dict incr ::shorts $key
        } else {
          dict incr ::close $key
        }
        if { ![dict exists $::nearest $key] || $gap < [dict get $::nearest $key] } {
          dict set ::nearest $key $gap
        }
        if { [llength $::examples] < $::report_limit } {
          lappend ::examples [format "%s on %s: %s at %.3f um, near (%s, %s) um" $name $layer $other \
            [expr { int($gap) / double($::dbu) }] [um $a1] [um $b1]]
        }
      }
    }
  }
}
set start [clock seconds]
set compared 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net isSpecial] } {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] } {
          continue
        }
        set layer [[$sbox getTechLayer] getName]
        if { $layer ni $wide_layers } {
          continue
        }
        incr compared
        compare $name $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        continue
      }
      set layer [[$path_shape cget -layer] getName]
      if { $layer ni $wide_layers } {
        continue
      }
      incr compared
      compare $name $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
}
note "compared $compared shapes of other nets and the power grid with [llength $wide] wide segments\
  in [expr { [clock seconds] - $start }] s"
set spacing_keys [lsort -unique [concat [dict keys $close] [dict keys $shorts]]]
if { [llength $spacing_keys] } {
  note [format "%-30s %-9s %8s %8s %8s %8s" net layer spacing closer touching nearest]
  set by_net [dict create]
  foreach key $spacing_keys {
    lassign $key name layer
    set count [expr { [dict exists $close $key] ? [dict get $close $key] : 0 }]
    set short_count [expr { [dict exists $shorts $key] ? [dict get $shorts $key] : 0 }]
    note [format "%-30s %-9s %8.2f %8d %8d %8.3f" $name $layer [expr { [dict get $rule_spacing $layer] / double($dbu) }] \
      $count $short_count [expr { int([dict get $nearest $key]) / double($dbu) }]]
    dict lappend by_net $name "$layer $count closer, $short_count touching"
  }
  dict for {name found} $by_net {
    fail "$name: other wires within the rule's spacing ([join $found {; }])"
  }
  note "first cases:"
  foreach example $examples {
    note "  $example"
  }
} else {
  pass "no other wire comes within the rule's spacing of a wide segment"
}

finish
