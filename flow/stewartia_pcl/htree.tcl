# Clock H-tree of the top level

# Return a flow setting, or its default where the flow leaves it unset
proc htree_setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

# Return the row and site origin nearest to a point, walking rows by step until the cell is clear
proc htree_site { block width x y step } {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $x >= [$box xMin] && $x + $width <= [$box xMax] } {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  if { [llength $rows] == 0 } {
    utl::error FLW 920 "No row holds a clock buffer at x [expr {$x / 1000.0}] um."
  }
  set index 0
  set best ""
  foreach item $rows {
    set distance [expr {abs([lindex $item 0] - $y)}]
    if { $best eq "" || $distance < $best } {
      set best $distance
      set start $index
    }
    incr index
  }
  # Walk rows in the given direction first, then the other way, since a
  # memory may stand on either side of the line
  set order {}
  for { set index $start } { $index >= 0 && $index < [llength $rows] } { incr index $step } {
    lappend order $index
  }
  for { set index [expr {$start - $step}] } { $index >= 0 && $index < [llength $rows] } { incr index [expr {-$step}] } {
    lappend order $index
  }
  foreach index $order {
    lassign [lindex $rows $index] row_y row
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] row_x
    set snapped [expr {$row_x + round(double($x - $row_x) / $site_width) * $site_width}]
    set height [$site getHeight]
    if { ![htree_blocked $snapped $row_y [expr {$snapped + $width}] [expr {$row_y + $height}]] } {
      return [list $snapped $row_y [$row getOrient]]
    }
  }
  utl::error FLW 921 "No clear row for a clock buffer near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um."
}

# Tell whether a box overlaps a macro or a hard blockage outside the channel
proc htree_blocked { x1 y1 x2 y2 } {
  foreach box $::htree_obstacles {
    lassign $box left bottom right top
    if { $x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom } {
      return 1
    }
  }
  return 0
}

# Cut a buffer's box out of the hard and partial blockages that it stands in
proc htree_carve { block box } {
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  foreach blockage [$block getBlockages] {
    set outer [$blockage getBBox]
    lassign [list [$outer xMin] [$outer yMin] [$outer xMax] [$outer yMax]] left bottom right top
    if { [$blockage isSoft] || $x1 >= $right || $x2 <= $left || $y1 >= $top || $y2 <= $bottom } {
      continue
    }
    set density [$blockage getMaxDensity]
    odb::dbBlockage_destroy $blockage
    set pieces [list \
      [list $left $bottom $right $y1] [list $left $y2 $right $top] \
      [list $left [expr {max($y1, $bottom)}] $x1 [expr {min($y2, $top)}]] \
      [list $x2 [expr {max($y1, $bottom)}] $right [expr {min($y2, $top)}]]]
    foreach piece $pieces {
      lassign $piece px1 py1 px2 py2
      if { $px2 > $px1 && $py2 > $py1 } {
        set piece [odb::dbBlockage_create $block $px1 $py1 $px2 $py2]
        if { $density > 0 } {
          $piece setMaxDensity $density
        }
      }
    }
  }
}

# Place a fixed buffer at a site, connect its input, and return the net that it drives
proc htree_buffer { block master name site input } {
  lassign $site x y orient
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  htree_carve $block [$inst getBBox]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $input
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $output
    }
  }
  return $output
}

# Return the x of a site mirrored about the vertical centre line
proc htree_mirror_x { site width centre_x } {
  lassign $site x y orient
  return [list [expr {2 * $centre_x - $x - $width}] $y $orient]
}

# Return the mean late arrival of a list of pins
proc htree_mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Return the input pin of a buffer
proc htree_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
}

# Put one more delay buffer in front of a branch buffer
proc htree_lengthen { block master branch name } {
  set input [htree_input $branch]
  set upstream [$input getNet]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  $input disconnect
  $input connect $net
  set box [$branch getBBox]
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  [htree_input $inst] connect $upstream
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
}

# Take out the delay buffer in front of a branch buffer, if there is one
proc htree_shorten { block branch prefix } {
  set input [htree_input $branch]
  set net [$input getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
    }
  }
  if { ![string match "${prefix}_*_buffer" [$inst getName]] } {
    return 0
  }
  set upstream [[htree_input $inst] getNet]
  odb::dbInst_destroy $inst
  $input disconnect
  $input connect $upstream
  odb::dbNet_destroy $net
  return 1
}

# Delay a branch with buffers in front of its branch buffer until its pins arrive at the target.
# The first delay buffer also changes the load on the centre net, so the step is measured from the later ones.
# Each round is legalized before it is timed, since the placer moves the new buffers by up to a few rows.
proc htree_balance { block master branch pins target prefix } {
  set count 0
  set step ""
  estimate_parasitics -placement
  set arrival [htree_mean_arrival $pins]
  for { set round 0 } { $round < 20 } { incr round } {
    set error [expr {$target - $arrival}]
    if { $step ne "" && abs($error) <= $step / 2 } {
      break
    }
    set batch [expr {$step eq "" ? 1 : max(1, int(round(abs($error) / $step)))}]
    set done 0
    for { set index 0 } { $index < $batch } { incr index } {
      if { $error > 0 } {
        incr count
        htree_lengthen $block $master $branch ${prefix}_$count
        incr done
      } elseif { $count > 0 && [htree_shorten $block $branch $prefix] } {
        incr count -1
        incr done -1
      }
    }
    if { $done == 0 } {
      break
    }
    detailed_placement
    estimate_parasitics -placement
    set previous $arrival
    set arrival [htree_mean_arrival $pins]
    if { $count > 1 && $arrival != $previous } {
      set step [expr {abs(($arrival - $previous) / $done)}]
    }
  }
  if { $step eq "" } {
    set step 0.0
  }
  puts [format "Branch %s: %d delay buffers of %.3f ns, mean arrival %.3f ns for a target of %.3f ns" \
    $prefix $count $step $arrival $target]
  return $count
}

# Read the settings
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_name [htree_setting HTREE_BUFFER sg13g2_buf_16]
set delay_name [htree_setting HTREE_DELAY_BUFFER sg13g2_buf_2]
set partition_name [htree_setting HTREE_PARTITION pcl_engine]
set spacing [expr {round([htree_setting HTREE_BUFFER_DISTANCE 300] * $dbu)}]
set engine_insertion [htree_setting ENGINE_CLOCK_INSERTION 2.0]
set sram_advance [htree_setting HTREE_MEMORY_ADVANCE 0.3]
set buffer_master [[ord::get_db] findMaster $buffer_name]
set delay_master [[ord::get_db] findMaster $delay_name]
if { $buffer_master eq "NULL" || $delay_master eq "NULL" } {
  utl::error FLW 923 "Clock buffer $buffer_name or delay buffer $delay_name is not in the libraries."
}
set width [$buffer_master getWidth]

# Find the clock port and its net
set clock [lindex [all_clocks] 0]
set source [lindex [get_property $clock sources] 0]
set port [$block findBTerm [get_full_name $source]]
if { $port eq "NULL" } {
  utl::error FLW 924 "Clock [get_name $clock] has no port as its source."
}
set clock_net [$port getNet]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
puts "Clock [get_name $clock] enters at ([expr {$port_x / double($dbu)}], [expr {$port_y / double($dbu)}]) um\
  with [llength [$clock_net getITerms]] sinks"

# Sort the sinks into partition pins, memory pins and registers
set taps {}
set memories {}
set registers {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if { [$master getName] eq $partition_name } {
    set box [$iterm getBBox]
    lappend taps [list [$iterm getInst] $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  } elseif { [$master isBlock] } {
    lappend memories $iterm
  } else {
    lappend registers $iterm
  }
}
if { [llength $taps] != 4 } {
  utl::error FLW 925 "Expected four $partition_name clock pins on [$clock_net getName], found [llength $taps]."
}
puts "Sinks: [llength $taps] partition pins, [llength $memories] memory pins, [llength $registers] registers and gates"

# Check that the partition pins are mirrored about the centre lines
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set tap_ys [lsort -integer -unique [lmap tap $taps { lindex $tap 3 }]]
set tap_xs [lsort -integer -unique [lmap tap $taps { lindex $tap 2 }]]
if { [llength $tap_xs] != 2 || [llength $tap_ys] != 2 } {
  utl::error FLW 926 "The partition clock pins do not stand at the corners of a rectangle."
}
set centre_y [expr {([lindex $tap_ys 0] + [lindex $tap_ys 1]) / 2}]
set tolerance [expr {$dbu / 2}]
if { abs([lindex $tap_xs 0] + [lindex $tap_xs 1] - 2 * $centre_x) > $tolerance } {
  utl::error FLW 927 "The partition clock pins are not mirrored about the die's centre line."
}
set west_x [lindex $tap_xs 0]
puts "Taps at x [expr {$west_x / double($dbu)}] and [expr {[lindex $tap_xs 1] / double($dbu)}] um,\
  y [expr {[lindex $tap_ys 0] / double($dbu)}] and [expr {[lindex $tap_ys 1] / double($dbu)}] um,\
  spine centre at y [expr {$centre_y / double($dbu)}] um"

# Collect the macros and hard blockages that clock buffers must keep clear of.
# The trunk buffers stand in the south channel, whose blockage is there only to keep the placer out.
set ::htree_obstacles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::htree_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$blockage isSoft] || [$blockage getMaxDensity] > 0 || ([$box xMin] < $centre_x && [$box xMax] > $centre_x) } {
    continue
  }
  lappend ::htree_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Detach the sinks from the port net
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}

# Build the root and the trunk up the channel
set half [expr {$width / 2}]
set site [htree_site $block $width [expr {$centre_x - $half}] $port_y 1]
set net [htree_buffer $block $buffer_master clk_htree_root $site $clock_net]
set trunk_y [lindex $site 1]
set segments [expr {int(ceil(double($centre_y - $trunk_y) / $spacing))}]
for { set index 1 } { $index < $segments } { incr index } {
  set y [expr {$trunk_y + ($centre_y - $trunk_y) * $index / $segments}]
  set site [htree_site $block $width [expr {$centre_x - $half}] $y 1]
  set net [htree_buffer $block $buffer_master clk_htree_trunk_$index $site $net]
}
set centre_site [htree_site $block $width [expr {$centre_x - $half}] $centre_y 1]
set centre_net [htree_buffer $block $buffer_master clk_htree_centre $centre_site $net]
puts "Trunk of [expr {$segments + 1}] buffers from y [expr {$trunk_y / double($dbu)}] um"

# Stop the branches short of the macros on the centre line
set branch_end [expr {$west_x - $half}]
set moved 1
while { $moved } {
  set moved 0
  foreach box $::htree_obstacles {
    lassign $box x1 y1 x2 y2
    if { $y1 < $centre_y + $row_height && $y2 > $centre_y - $row_height \
         && $branch_end < $x2 && $branch_end + $width > $x1 && $x2 < $centre_x } {
      set branch_end $x2
      set moved 1
    }
  }
}

# Build the west and east branches with mirrored buffers
set branch_site [htree_site $block $width $branch_end [lindex $centre_site 1] 1]
set branch_length [expr {$centre_x - [lindex $branch_site 0]}]
set segments [expr {max(1, int(ceil(double($branch_length) / $spacing)))}]
set west_net $centre_net
set east_net $centre_net
for { set index 1 } { $index <= $segments } { incr index } {
  set x [expr {$centre_x - $half - ($centre_x - $half - [lindex $branch_site 0]) * $index / $segments}]
  set site [htree_site $block $width $x [lindex $centre_site 1] 1]
  set name [expr {$index == $segments ? "" : "_$index"}]
  set west_net [htree_buffer $block $buffer_master clk_htree_west$name $site $west_net]
  set east_net [htree_buffer $block $buffer_master clk_htree_east$name \
    [htree_mirror_x $site $width $centre_x] $east_net]
}
puts "Branches of $segments buffers each, ending [expr {$branch_length / double($dbu)}] um from the centre"

# Drive the partition pins from stub buffers, the east ones mirrored from the west
set stub_sites [dict create]
foreach tap [lsort -index 2 -integer $taps] {
  lassign $tap inst iterm x y
  if { $x < $centre_x } {
    set inward [expr {$y < $centre_y ? 1 : -1}]
    set site [htree_site $block $width [expr {$x - $half}] [expr {$y + $inward * $row_height}] $inward]
    dict set stub_sites $y $site
    set branch $west_net
  } else {
    set site [htree_mirror_x [dict get $stub_sites $y] $width $centre_x]
    set branch $east_net
  }
  set tap_net [htree_buffer $block $buffer_master clk_htree_[$inst getName] $site $branch]
  $iterm connect $tap_net
  puts "Tap [$inst getName] driven from ([expr {[lindex $site 0] / double($dbu)}],\
    [expr {[lindex $site 1] / double($dbu)}]) um"
}

# Start the register and memory branches beside the centre buffer
lassign $centre_site x y orient
set register_site [htree_site $block $width $x [expr {$y + $row_height}] 1]
set memory_site [htree_site $block $width $x [expr {$y - $row_height}] -1]
set register_net [htree_buffer $block $buffer_master clk_htree_registers $register_site $centre_net]
set memory_net [htree_buffer $block $buffer_master clk_htree_memories $memory_site $centre_net]

# Put the header and pass-through input registers on a branch of their own,
# clocked ahead of the others, so that their hold at the pins needs no delay cells
set input_patterns [htree_setting INPUT_REGISTER_PORTS ""]
set input_advance [htree_setting HTREE_INPUT_ADVANCE 0.25]
set inputs {}
set others {}
foreach iterm $registers {
  set early 0
  foreach pin [[$iterm getInst] getITerms] {
    if { [[$pin getMTerm] getName] ne "D" || [$pin getNet] eq "NULL" } {
      continue
    }

    # Walk back from D through the port buffers and the hold multiplexer, three cells deep
    set nets [list [$pin getNet]]
    set frontier $nets
    for { set depth 0 } { $depth < 3 } { incr depth } {
      set next {}
      foreach net $frontier {
        foreach driver [$net getITerms] {
          set gate [$driver getInst]
          if { ![$driver isOutputSignal] || [[$gate getMaster] isBlock] || [[$gate getMaster] isSequential] } {
            continue
          }
          foreach input [$gate getITerms] {
            if { [$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL" } {
              lappend next [$input getNet]
            }
          }
        }
      }
      lappend nets {*}$next
      set frontier $next
    }
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        foreach pattern $input_patterns {
          if { [string match $pattern [$bterm getName]] } {
            set early 1
          }
        }
      }
    }
  }
  if { $early } {
    lappend inputs $iterm
  } else {
    lappend others $iterm
  }
}
if { [llength $inputs] == 0 } {
  utl::error FLW 929 "No register takes its data from the ports $input_patterns."
}
set registers $others
set input_site [htree_site $block $width $x [expr {$y + 2 * $row_height}] 1]
set input_net [htree_buffer $block $buffer_master clk_htree_inputs $input_site $centre_net]
foreach iterm $inputs {
  $iterm connect $input_net
}
foreach iterm $registers {
  $iterm connect $register_net
}
puts "Registers: [llength $inputs] input registers on the early branch, [llength $registers] on the register branch"

# Drive each memory clock pin from a buffer beside it, fed by mirrored buffers at the branch ends
set site [htree_site $block $width [lindex $branch_site 0] [expr {[lindex $branch_site 1] - $row_height}] -1]
set memory_west [htree_buffer $block $buffer_master clk_htree_memories_west $site $memory_net]
set memory_east [htree_buffer $block $buffer_master clk_htree_memories_east \
  [htree_mirror_x $site $width $centre_x] $memory_net]
set index 0
foreach iterm [lsort -command {apply {{a b} {expr {[[$a getInst] getName] < [[$b getInst] getName] ? -1 : 1}}}} $memories] {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro [[$iterm getInst] getBBox]
  set outward [expr {$y - [$macro yMin] < [$macro yMax] - $y ? -1 : 1}]
  set site [htree_site $block $width [expr {$x - $half}] $y $outward]
  set net [htree_buffer $block $buffer_master clk_htree_memory_$index $site \
    [expr {$x < $centre_x ? $memory_west : $memory_east}]]
  $iterm connect $net
  incr index
}

# Route the H-tree at double width and spacing on the thin layers. TopMetal1
# keeps its own 1.64 um, because at 3.28 um the global router found no room for
# the rule there and ran the branch risers on Metal4.
if { [[ord::get_db_block] findNonDefaultRule clk_htree] eq "NULL" } {
  create_ndr -name clk_htree -width {Metal1:Metal5 *2 TopMetal1:TopMetal2 *1} \
    -spacing {Metal1:Metal5 *2 TopMetal1:TopMetal2 *1}
}
foreach net [$block getNets] {
  if { [string match "clk_htree_*" [$net getName]] } {
    assign_ndr -ndr clk_htree -net [$net getName]
  }
}
$clock_net setSigType CLOCK

# Legalize the other cells around the fixed buffers
detailed_placement

# Find the nets behind the clock gates
set gated_nets {}
foreach iterm $registers {
  set inst [$iterm getInst]
  set port [[get_pins [$inst getName]/[[$iterm getMTerm] getName]] liberty_port]
  if { ![get_property $port is_register_clock] } {
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend gated_nets [[$output getNet] getName]
      }
    }
  }
}

# Take the tree builder's options from CTS_ARGS where the flow sets them, and
# give it buffers only. The flow runs repair_clock_inverters after this hook,
# and it copies a tree's inverters next to their loads, which made some
# registers 0.6 ns later.
set tree_buffers [htree_setting CTS_BUF_LIST "sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8"]
if { [info exists ::env(CTS_ARGS)] && $::env(CTS_ARGS) ne "" } {
  set cts_args {}
  set skip 0
  foreach word $::env(CTS_ARGS) {
    if { $skip || $word eq "-clk_nets" } {
      set skip [expr {!$skip}]
      continue
    }
    lappend cts_args $word
  }
} else {
  set cts_args {}
  foreach {variable flag} {CTS_BUF_DISTANCE -distance_between_buffers CTS_CLUSTER_SIZE -sink_clustering_size
                            CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter CTS_LIB_NAME -library} {
    if { [info exists ::env($variable)] && $::env($variable) ne "" } {
      lappend cts_args $flag $::env($variable)
    }
  }
}
if { "-buf_list" ni $cts_args } {
  lappend cts_args -buf_list $tree_buffers
}

# Build the trees behind the clock gates, then the register tree above them.
# The tree builder balances a tree against the time behind the gates only once
# the gated trees stand. Built in one call, the gated trees are not balanced
# and came out up to 0.9 ns later than the other registers.
if { [llength $gated_nets] > 0 } {
  puts "Building the trees behind [llength $gated_nets] clock gates"
  clock_tree_synthesis -clk_nets $gated_nets {*}$cts_args
}
set tree_nets [concat [list [$register_net getName] [$input_net getName]] $gated_nets]
puts "Building the register tree"
clock_tree_synthesis -clk_nets [list [$register_net getName]] {*}$cts_args
puts "Building the input register tree"
clock_tree_synthesis -clk_nets [list [$input_net getName]] {*}$cts_args
set_propagated_clock [all_clocks]

# Balance the register branch to a tap plus the partition's own insertion.
# Time the taps at the stub buffers with the partition pins detached, because a
# partition view without its tree loads the pin with the whole unbuffered clock net.
set tap_pins {}
set tap_links {}
foreach tap $taps {
  lassign $tap inst iterm
  set tap_net [$iterm getNet]
  $iterm disconnect
  lappend tap_pins [get_pins -of_objects [get_nets [$tap_net getName]] -filter "direction == output"]
  lappend tap_links $iterm $tap_net
}
estimate_parasitics -placement
set tap_arrival [htree_mean_arrival $tap_pins]
foreach {iterm tap_net} $tap_links {
  $iterm connect $tap_net
}
puts [format "Taps arrive at %.3f ns without the partition pin load" $tap_arrival]
set register_pins [lmap iterm $registers { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
htree_balance $block $delay_master [$block findInst clk_htree_registers_buffer] $register_pins \
  [expr {$tap_arrival + $engine_insertion}] clk_htree_registers_delay
set input_pins [lmap iterm $inputs { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
htree_balance $block $delay_master [$block findInst clk_htree_inputs_buffer] $input_pins \
  [expr {$tap_arrival + $engine_insertion - $input_advance}] clk_htree_inputs_delay

# Advance the memory clocks ahead of the registers that their data pins reach
set register_of [dict create]
foreach iterm $registers {
  dict set register_of [[$iterm getInst] getName] [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
set memory_pins {}
set memory_targets {}
foreach iterm $memories {
  set inst [$iterm getInst]
  set neighbours [dict create]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      set name [[$other getInst] getName]
      if { [dict exists $register_of $name] } {
        dict set neighbours $name [dict get $register_of $name]
      }
    }
  }
  if { [dict size $neighbours] == 0 } {
    utl::error FLW 928 "No register connects to the memory [$inst getName]."
  }
  lappend memory_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  lappend memory_targets [expr {[htree_mean_arrival [dict values $neighbours]] - $sram_advance}]
}
set memory_target [expr {[tcl::mathop::+ {*}$memory_targets] / [llength $memory_targets]}]
htree_balance $block $delay_master [$block findInst clk_htree_memories_buffer] $memory_pins $memory_target \
  clk_htree_memories_delay

# Give the delay buffers' nets, which the balancing added, the H-tree's rule too
foreach net [$block getNets] {
  if { [string match "clk_htree_*_delay_*" [$net getName]] } {
    assign_ndr -ndr clk_htree -net [$net getName]
  }
}

# Keep the H-tree out of later repairs
foreach inst [$block getInsts] {
  if { [string match "clk_htree_*" [$inst getName]] } {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach net [$block getNets] {
  if { [string match "clk_htree_*" [$net getName]] && [$net getName] ni $tree_nets } {
    set_dont_touch [get_nets [$net getName]]
  }
}

# Point the flow's own tree builder call at one tap net, which holds a single
# pin and is already driven, so that the call builds nothing. Left to its
# defaults, it builds a tree from the port again, through all of the above.
set ::env(CTS_ARGS) [list -clk_nets [[[lindex $taps 0 1] getNet] getName]]

# Report the taps, the registers and the memories
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_report_taps.tcl]
