# Clock report across both levels

set log_tag clock_report
set flat_setup_only 1
set ::env(FLAT_MODE) func
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

set tap_limit 0.120
set insertion_limit 5.1
set skew_limit 0.6
set sram_advance 0.3
set sram_tolerance 0.1
set sram_count 24
set early_ports {hdr_* pt_in*}

# Read the late arrival of the rising clock, empty where no clock arrives
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    return ""
  }
  return $time
}

proc level_of {name} {
  if {[regexp {^(u_engine\d+)/} $name -> engine]} {
    return $engine
  }
  return top
}

# Sort the clock sinks
# Clock gates are not registers to OpenSTA, and the SRAMs are, so only the
# SRAMs are taken out of the register clock pins.
set sram_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set gate_cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*"]
set sram_pins [lmap cell $sram_cells { get_pins [get_full_name $cell]/A_CLK }]
set gate_pins [lmap cell $gate_cells { get_pins [get_full_name $cell]/CLK }]
set sram_names [dict create]
foreach pin $sram_pins {
  dict set sram_names [get_full_name $pin] 1
}
set flop_pins {}
set flop_clock [dict create]
set flop_cell [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {![dict exists $sram_names $name]} {
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    lappend flop_pins $pin
    dict set flop_clock $cell_name $pin
    dict set flop_cell $name $cell_name
  }
}
note "sinks: [llength $flop_pins] flip-flops, [llength $gate_pins] clock gates (not skew endpoints),\
  [llength $sram_pins] SRAMs"
if {![llength $flop_pins]} {
  stop "the netlists have no flip-flop clock pins"
}
if {[llength $sram_pins] != $sram_count} {
  stop "expected $sram_count SRAMs, found [llength $sram_pins]"
}

# Find the early input group
# It holds every register whose D pin lies in the combinational fanout of a
# header or pass-through port, which is the set that needs hold at the pins.
set early [dict create]
set early_ports_found [get_ports $early_ports]
set early_ports_unused {}
foreach port $early_ports_found {
  set found 0
  foreach pin [get_fanout -from $port -flat -endpoints_only] {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] && [dict exists $flop_clock [get_full_name $cell]]} {
      dict set early [get_full_name $cell] 1
      set found 1
    }
  }
  if {!$found} {
    lappend early_ports_unused [get_full_name $port]
  }
}
note "early input group: [dict size $early] registers on [llength $early_ports_found] header and pass-through ports"
if {[llength $early_ports_unused]} {
  note "  no register hangs on [join $early_ports_unused {, }]"
}
if {![dict size $early]} {
  stop "no register hangs on the ports $early_ports"
}

# Read every sink's arrival
set arrivals [dict create]
set unclocked {}
foreach pin [concat $flop_pins $gate_pins $sram_pins] {
  set time [arrival $pin]
  if {$time eq ""} {
    lappend unclocked [get_full_name $pin]
  } else {
    dict set arrivals [get_full_name $pin] $time
  }
}

proc spread {names} {
  set low ""
  set high ""
  foreach name $names {
    set time [dict get $::arrivals $name]
    if {$low eq "" || $time < [lindex $low 1]} {
      set low [list $name $time]
    }
    if {$high eq "" || $time > [lindex $high 1]} {
      set high [list $name $time]
    }
  }
  list $low $high
}

proc mean {names} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [dict get $::arrivals $name]}]
  }
  expr {$sum / [llength $names]}
}

set items {}
proc judge {item figure limit pass} {
  set verdict [expr {$pass ? "PASS" : "FAIL"}]
  lappend ::items [list $item $figure $limit $verdict]
  note [format "%-28s %-12s %-18s %s" $item $figure $limit $verdict]
}

note "corner $corner, late arrivals of the rising clock in ns"
note [format "%-28s %-12s %-18s %s" item figure limit verdict]

# Compare the four tap arrivals
# OpenSTA keeps no arrival on a hierarchical pin, so each tap takes the
# earliest arrival among the leaf pins that the partition's clk net feeds.
set taps [dict create]
foreach engine $engines {
  set first ""
  set driver ""
  foreach pin [get_pins -quiet -of_objects [get_nets $engine/clk]] {
    set time [arrival $pin]
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input" && $time ne ""
        && ($first eq "" || $time < [lindex $first 1])} {
      set first [list [get_full_name $pin] $time]
    }
  }
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $engine/clk]]] {
    set time [arrival $pin]
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output" && $time ne ""} {
      set driver [list [get_full_name $pin] $time]
    }
  }
  if {$first eq "" || $driver eq ""} {
    stop "no clock reaches the cells behind $engine/clk"
  }
  dict set taps $engine [list tap [lindex $first 1] sink [lindex $first 0] \
    driver_arrival [lindex $driver 1] driver [lindex $driver 0]]
}
set tap_times [lmap engine $engines { dict get $taps $engine tap }]
set tap_spread [expr {[tcl::mathfunc::max {*}$tap_times] - [tcl::mathfunc::min {*}$tap_times]}]
judge "tap spread" [format %.3f $tap_spread] "<= $tap_limit" [expr {$tap_spread <= $tap_limit}]
dict for {engine tap} $taps {
  note [format "  tap %-14s %.3f at %s, driver %.3f" $engine/clk [dict get $tap tap] [dict get $tap sink] \
    [dict get $tap driver_arrival]]
}

# Check the insertion to each partition pin and to each level's last register
set flop_names [lmap pin $flop_pins { get_full_name $pin }]
set clocked [lmap name $flop_names { expr {[dict exists $arrivals $name] ? $name : [continue]} }]
set insertion {}
foreach engine $engines {
  lappend insertion [list $engine/clk [dict get $taps $engine tap] [dict get $taps $engine sink]]
}
set level_names [dict create]
foreach name $clocked {
  dict lappend level_names [level_of $name] $name
}
foreach level [concat top $engines] {
  if {![dict exists $level_names $level]} {
    stop "no clocked register in $level"
  }
  lassign [spread [dict get $level_names $level]] low high
  lappend insertion [list "$level last register" [lindex $high 1] [lindex $high 0]]
}
set insertion_max [tcl::mathfunc::max {*}[lmap row $insertion { lindex $row 1 }]]
judge "insertion" [format %.3f $insertion_max] "<= $insertion_limit" \
  [expr {$insertion_max <= $insertion_limit && ![llength $unclocked]}]
foreach row $insertion {
  lassign $row item time pin
  note [format "  %-28s %.3f at %s" $item $time $pin]
}
if {[llength $unclocked]} {
  note "  [llength $unclocked] sinks without a clock arrival, first [lindex $unclocked 0]"
}

# Measure the skew over register clock pins
lassign [spread $clocked] earliest latest
set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
judge "skew, registers" [format %.3f $skew] "<= $skew_limit" \
  [expr {$skew <= $skew_limit && [llength $clocked] == [llength $flop_names]}]
note [format "  latest   %.3f %s" [lindex $latest 1] [lindex $latest 0]]
note [format "  earliest %.3f %s" [lindex $earliest 1] [lindex $earliest 0]]
set groups {}
foreach level [concat top $engines] {
  set names [dict get $level_names $level]
  lassign [spread $names] low high
  lappend groups [list $level [llength $names] [lindex $low 1] [mean $names] [lindex $high 1]]
}
set early_names {}
set other_names {}
foreach name $clocked {
  if {[dict exists $early [dict get $flop_cell $name]]} {
    lappend early_names $name
  } else {
    lappend other_names $name
  }
}
lassign [spread $early_names] low high
lappend groups [list "early inputs" [llength $early_names] [lindex $low 1] [mean $early_names] [lindex $high 1]]
lassign [spread $other_names] low high
lappend groups [list "other registers" [llength $other_names] [lindex $low 1] [mean $other_names] [lindex $high 1]]
set gate_names [lmap pin $gate_pins { expr {[dict exists $arrivals [get_full_name $pin]] ? [get_full_name $pin] : [continue]} }]
if {[llength $gate_names]} {
  lassign [spread $gate_names] low high
  lappend groups [list "clock gates" [llength $gate_names] [lindex $low 1] [mean $gate_names] [lindex $high 1]]
}
note [format "  %-16s %6s %8s %8s %8s %8s" group pins earliest mean latest spread]
foreach group $groups {
  lassign $group name count low average high
  note [format "  %-16s %6d %8.3f %8.3f %8.3f %8.3f" $name $count $low $average $high [expr {$high - $low}]]
}
set early_lead [expr {[mean $other_names] - [mean $early_names]}]
note [format "  early inputs lead the other registers by %.3f ns on the mean" $early_lead]

# Compare each SRAM with the registers on its pins
# The advance is a design figure, so it is printed and flagged but never fails
# the corner. Its window holds at the slow corner only.
set low [expr {$sram_advance - $sram_tolerance}]
set high [expr {$sram_advance + $sram_tolerance}]
set sram_flagged 0
set srams {}
foreach cell $sram_cells {
  set name [get_full_name $cell]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set inputs [lmap pin $inputs { expr {[get_property $pin lib_pin_name] eq "A_CLK" ? [continue] : $pin} }]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set around {}
  foreach side {writers readers} cells [list [get_fanin -to $inputs -flat -only_cells -startpoints_only] \
                                             [get_fanout -from $outputs -flat -only_cells -endpoints_only]] {
    dict set around $side {}
    foreach neighbour $cells {
      set neighbour_name [get_full_name $neighbour]
      if {[dict exists $flop_clock $neighbour_name]} {
        set pin_name [get_full_name [dict get $flop_clock $neighbour_name]]
        if {[dict exists $arrivals $pin_name]} {
          dict set around $side $pin_name [dict get $arrivals $pin_name]
          dict set around all $pin_name [dict get $arrivals $pin_name]
        }
      }
    }
  }
  set sram_time [arrival [get_pins $name/A_CLK]]
  if {![dict exists $around all] || $sram_time eq ""} {
    stop "$name has no clock arrival or no clocked register on its pins"
  }
  set leads {}
  foreach side {all writers readers} {
    set times [dict values [dict get $around $side]]
    if {[llength $times]} {
      dict set leads $side [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $sram_time}]
    } else {
      dict set leads $side ""
    }
  }
  set lead [dict get $leads all]
  set flag ""
  if {$corner eq "slow" && ($lead < $low || $lead > $high)} {
    set flag outside
    incr sram_flagged
  }
  lappend srams [list $name $sram_time [dict size [dict get $around all]] $lead \
    [dict get $leads writers] [dict get $leads readers] $flag]
}
set window [expr {$corner eq "slow" ? "[format %.1f $low] to [format %.1f $high] ahead" : "reported only"}]
set sram_leads [lmap sram $srams { lindex $sram 3 }]
note [format "%-28s %-12s %-18s %s" "SRAM clock advance" \
  [format "%.3f..%.3f" [tcl::mathfunc::min {*}$sram_leads] [tcl::mathfunc::max {*}$sram_leads]] $window \
  [expr {$corner eq "slow" ? "$sram_flagged of [llength $srams] outside, not judged" : "not judged"}]]
note [format "  %-58s %8s %5s %8s %8s %8s" SRAM arrival regs advance writers readers]
foreach sram $srams {
  lassign $sram name time count lead writers readers flag
  set writers [expr {$writers eq "" ? "-" : [format %.3f $writers]}]
  set readers [expr {$readers eq "" ? "-" : [format %.3f $readers]}]
  note [format "  %-58s %8.3f %5d %8.3f %8s %8s %s" $name $time $count $lead $writers $readers $flag]
}

# Write the figures for the tap report
set failed [lmap item $items { expr {[lindex $item 3] eq "FAIL" ? [lindex $item 0] : [continue]} }]
set verdict [expr {[llength $failed] ? "FAIL" : "PASS"}]
set figures [dict create corner $corner verdict $verdict items $items taps $taps tap_spread $tap_spread \
  insertion $insertion skew $skew skew_pins [list $earliest $latest] registers [llength $clocked] \
  groups $groups early_lead $early_lead early_unused $early_ports_unused srams $srams sram_window [list $low $high] sram_flagged $sram_flagged]
set channel [open $out_dir/clock_$corner.data w]
puts $channel $figures
close $channel

# Judge the corner
set flagged [expr {$corner eq "slow" ? $sram_flagged : "-"}]
set row [format "%-5s %9.3f %9.3f %9.3f %9s  %s" $corner $tap_spread $insertion_max $skew $flagged $verdict]
set channel [open $out_dir/clock_$corner.row w]
puts $channel $row
close $channel
note "summary: $row"
if {[llength $failed]} {
  note "FAIL [join $failed {, }]"
  exit 1
}
note "PASS in [expr {[clock seconds] - $start}] s"
