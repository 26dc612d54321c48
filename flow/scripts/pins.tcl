# Port placement along one die edge

source $::env(FLOORPLAN_SETTINGS)

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer $::pin_layer]
set pin_width [expr { double([$layer getWidth]) / $dbu }]
set pin_length [expr { 5 * $pin_width }]
set pitch [expr { round($::pin_pitch * $dbu) }]
set group_gap [expr { round($::pin_group_gap * $dbu) }]

# Expand port patterns in order, each in dictionary order
proc expand_ports { block patterns } {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      if { [string match $pattern [$bterm getName]] } {
        lappend matched [$bterm getName]
      }
    }
    if { $matched == {} } {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Snap a position along the edge to the pin layer's tracks
set track_grid [$block findTrackGrid $layer]
if { $::pin_edge in {south north} } {
  set tracks [$track_grid getGridX]
  set edge_low [$die xMin]
  set edge_high [$die xMax]
} else {
  set tracks [$track_grid getGridY]
  set edge_low [$die yMin]
  set edge_high [$die yMax]
}
set track_step [expr { [lindex $tracks 1] - [lindex $tracks 0] }]
set track_origin [lindex $tracks 0]
set pitch [expr { max(1, round(double($pitch) / $track_step)) * $track_step }]

# Hooks run inside a procedure, so the pin procedures take the die as arguments
proc put_pin { name position die layer pin_width pin_length } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set along [expr { double($position) / $dbu }]
  switch $::pin_edge {
    south { set location [list $along [expr { double([$die yMin]) / $dbu }]] }
    north { set location [list $along [expr { double([$die yMax]) / $dbu }]] }
    west { set location [list [expr { double([$die xMin]) / $dbu }] $along] }
    east { set location [list [expr { double([$die xMax]) / $dbu }] $along] }
  }
  place_pin -pin_name $name -layer [$layer getName] -location $location \
    -pin_size [list $pin_width $pin_length] -force_to_die_boundary
}

# Put the centre port in the middle of the edge
set middle [expr { ($edge_low + $edge_high) / 2 }]
set centre [expr { $track_origin + round(double($middle - $track_origin) / $track_step) * $track_step }]
set shape [list $die $layer $pin_width $pin_length]
put_pin $::pin_centre $centre {*}$shape
set placed [list $::pin_centre]

# Fill the groups outwards from the middle
set cursor $centre
set first $centre
foreach group $::pin_groups_west {
  set names [expand_ports $block $group]
  set first [expr { $cursor - $group_gap - ([llength $names] - 1) * $pitch }]
  set position $first
  foreach name $names {
    put_pin $name $position {*}$shape
    incr position $pitch
  }
  lappend placed {*}$names
  puts [format "pins %-24s %4d from %.2f um" [lindex $group 0] [llength $names] \
    [expr { double($first) / $dbu }]]
  set cursor $first
}
set cursor $centre
foreach group $::pin_groups_east {
  set names [expand_ports $block $group]
  set position [expr { $cursor + $group_gap }]
  puts [format "pins %-24s %4d from %.2f um" [lindex $group 0] [llength $names] \
    [expr { double($position) / $dbu }]]
  foreach name $names {
    put_pin $name $position {*}$shape
    set cursor $position
    incr position $pitch
  }
  lappend placed {*}$names
}
if { $cursor > $edge_high || $first < $edge_low } {
  error "ports do not fit the $::pin_edge edge"
}

# Put the end ports at the east end of the main edge, the two buses of each
# pair on two layers at the same places, one track apart, so that the hops
# between mirrored copies meet in the spine's middle without entering a channel
if { [info exists ::pin_end_pairs] } {
  set end_pitch [expr { round($::pin_end_pitch * $dbu) }]
  set end_count 0
  set end_names {}
  foreach pair $::pin_end_pairs {
    set buses [list [expand_ports $block [lindex $pair 0]] [expand_ports $block [lindex $pair 1]]]
    if { [llength [lindex $buses 0]] != [llength [lindex $buses 1]] } {
      error "end ports [lindex $pair 0] and [lindex $pair 1] differ in width"
    }
    foreach first [lindex $buses 0] second [lindex $buses 1] {
      lappend end_names [list $first $second]
    }
  }
  set last [expr { $track_origin + (($edge_high - round($::pin_end_margin * $dbu) - $track_origin) / $track_step) * $track_step }]
  set position [expr { $last - ([llength $end_names] - 1) * $end_pitch }]
  if { $position <= $cursor + $group_gap } {
    error "end ports overlap the east groups"
  }
  puts [format "pins %-24s %4d pairs from %.2f um" [lindex $end_names 0 0] [llength $end_names] \
    [expr { double($position) / $dbu }]]
  foreach names $end_names {
    foreach name $names layer_name $::pin_end_layers {
      set end_layer [[ord::get_db_tech] findLayer $layer_name]
      set end_width [expr { double([$end_layer getWidth]) / $dbu }]
      place_pin -pin_name $name -layer $layer_name \
        -location [list [expr { double($position) / $dbu }] [expr { double([$die yMin]) / $dbu }]] \
        -pin_size [list $end_width [expr { 5 * $end_width }]] -force_to_die_boundary
      lappend placed $name
      incr end_count
    }
    incr position $end_pitch
  }
}

# Check that the plan covers every port exactly once
set planned [lsort $placed]
if { [llength [lsort -unique $planned]] != [llength $planned] } {
  error "a port is listed twice in the pin plan"
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [lsearch -exact -sorted $planned [$bterm getName]] < 0 } {
    error "port [$bterm getName] is not in the pin plan"
  }
}
puts "placed [llength $placed] ports on the $::pin_edge edge"
