# Flat timing across both levels

if {![info exists log_tag]} {
  set log_tag flat_timing
}
set project_dir [file dirname [file dirname [file normalize [info script]]]]

proc note {message} {
  puts "$::log_tag: $message"
}

# Stop the session on a missing or broken input
proc stop {message} {
  puts "$::log_tag: FAIL $message"
  exit 2
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out_dir [setting FLAT_OUT]
set session ${mode}_$corner
file mkdir $out_dir
note "$mode mode at the $corner corner"

# Collect the inputs
set kit [setting PDK_ROOT]/ihp-sg13g2/libs.ref
switch -- $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    stop "unknown corner $corner"
  }
}
# Take the standard cells from the flow's platform, as the layout and sign-off
# do. The kit's later release gives input pins capacitance ranges, which slowed
# the engines' SRAM clock branches by up to 0.16 ns against the sign-off's view.
set libraries [list [setting FLOW_HOME]/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib]
foreach size {256x64 512x64 512x32} {
  lappend libraries $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_corner.lib
}
set sdc $project_dir/constraints/stewartia_pcl/$mode.sdc
set engine_netlist [setting FLAT_ENGINE_NETLIST]
set top_netlist [setting FLAT_TOP_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]

# Give every partition the engine's SPEF unless FLAT_ENGINE_SPEFS names one of its own
set engines {u_engine0 u_engine1 u_engine2 u_engine3}
set engine_spefs {}
foreach engine $engines {
  dict set engine_spefs $engine [setting FLAT_ENGINE_SPEF]
}
if {[info exists ::env(FLAT_ENGINE_SPEFS)]} {
  foreach pair $::env(FLAT_ENGINE_SPEFS) {
    if {![regexp {^([^=]+)=(.+)$} $pair -> engine file] || $engine ni $engines} {
      stop "FLAT_ENGINE_SPEFS entry '$pair' is not <partition>=<file>"
    }
    dict set engine_spefs $engine $file
  }
}

set missing {}
foreach file [concat $libraries [list $sdc $engine_netlist $top_netlist $top_spef] [dict values $engine_spefs]] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  stop "missing input: [join [lsort -unique $missing] {, }]"
}

# Hold every SPEF to the session's corner. The corner files, extracted as the
# sign-off corners read the wires, name their corner in a comment after the
# C_UNIT line of the header; the typical file and the flow's own extraction
# name none.
proc spef_corner {file} {
  set channel [open $file]
  set corner ""
  set count 0
  while {[gets $channel line] >= 0 && [incr count] <= 40} {
    if {[regexp {^//\s*corner\s+(\S+):} $line -> corner]} {
      break
    }
    if {[string match {\*NAME_MAP*} $line] || [string match {\*PORTS*} $line] || [string match {\*D_NET*} $line]} {
      break
    }
  }
  close $channel
  return $corner
}
set spef_files [concat [list top $top_spef] $engine_spefs]
foreach {level file} $spef_files {
  set found [spef_corner $file]
  if {$found ne $corner} {
    stop "SPEF of $level, $file, is not extracted for the $corner corner\
      (its header names [expr {$found eq "" ? "no corner" : "the $found corner"}])"
  }
}
foreach {level file} $spef_files {
  note "parasitics of $level from $file ($corner corner)"
}

# Read the libraries and link both levels
set start [clock seconds]
foreach library $libraries {
  read_liberty $library
}
read_verilog $engine_netlist
read_verilog $top_netlist
sta::redirect_string_begin
set failed [catch {link_design stewartia_pcl} error]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if {$failed} {
  stop "link: $error"
}
if {[regexp -line {^.*(not found|black box).*$} $link_log line]} {
  stop "link: [string trim $line]"
}
foreach engine $engines {
  set cell [get_cells -quiet $engine]
  if {![llength $cell] || [get_property $cell ref_name] ne "pcl_engine" || ![get_property $cell is_hierarchical]} {
    stop "$engine is not linked to the engine netlist $engine_netlist"
  }
}
note "linked [llength [get_cells -hierarchical -filter is_hierarchical==0 *]] leaf cells in [expr {[clock seconds] - $start}] s"

# Annotate the parasitics of both levels
# The reader's messages are caught in a string, because with_output_to_variable
# would also swallow its errors.
sta::redirect_string_begin
set failed [catch {read_spef $top_spef} error]
set spef_log [sta::redirect_string_end]
if {$failed} {
  stop "top SPEF $top_spef: $error"
}
foreach engine $engines {
  set file [dict get $engine_spefs $engine]
  sta::redirect_string_begin
  set failed [catch {read_spef -path $engine $file} error]
  append spef_log [sta::redirect_string_end]
  if {$failed} {
    stop "SPEF of $engine, $file: $error"
  }
}
note "read SPEF for the top and [llength $engines] partitions in [expr {[clock seconds] - $start}] s"

# Note the SPEF names that the netlists lack
# The final netlist leaves out physical-only cells such as antenna diodes, which
# the SPEF still names. They are only counted here, and a net that lost its
# parasitics fails the annotation check below.
set spef_file $out_dir/$session.spef.log
set channel [open $spef_file w]
puts -nonewline $channel $spef_log
close $channel
set unmatched [regexp -all -line {not found} $spef_log]
if {$unmatched} {
  regexp -line {^.*not found.*$} $spef_log first
  note "SPEF: $unmatched names not in the netlists, see $spef_file, first: $first"
}

# Count the drivers without parasitics
# A driver whose net has no load, such as a spare port or a dummy clock load,
# has nothing to annotate and is only counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set annotation_file $out_dir/$session.annotation.rpt
set channel [open $annotation_file w]
puts $channel $annotation
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "report_parasitic_annotation printed no counts, see $annotation_file"
}
set unannotated {}
set floating 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    lappend unannotated $name
    continue
  }
  set loads 0
  if {[llength $net] && $net ne "NULL"} {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] ne "output"} {
        incr loads
      }
    }
    incr loads [llength [get_ports -quiet -of_objects $net]]
    if {[llength [get_ports -quiet $name]]} {
      incr loads -1
    }
  }
  if {$loads > 0} {
    lappend unannotated $name
  } else {
    incr floating
  }
}
set unannotated_count [expr {[llength $unannotated] + $partial}]
note "parasitics: $listed drivers unannotated, $floating of them without loads, $unannotated_count to fix"
foreach name [lrange $unannotated 0 9] {
  note "  unannotated: $name"
}

# Read the mode's constraints with the built tree
# The shared SDC measures port budgets from the mean register arrival once
# clock_tree_built is set, and propagates the clock itself.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
note "read [file tail $sdc] in [expr {[clock seconds] - $start}] s"

if {[info exists flat_setup_only] && $flat_setup_only} {
  return
}

# Summarize setup and hold
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
note "timed in [expr {[clock seconds] - $start}] s"

# Write the worst paths of each check
set report $out_dir/$session.paths.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins fanout} -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end

# Sort the paths through partition pins by the levels they join
proc level {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_engine\d+)/} $name -> engine]} {
    return $engine
  }
  return top
}

set boundary {}
foreach engine $engines {
  foreach pin [get_pins $engine/*] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend boundary $pin
    }
  }
}
set cross_report $out_dir/$session.crossing.rpt
set channel [open $cross_report w]
set cross_wns {}
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set found [find_timing_paths -through $boundary -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
  set kinds {}
  foreach path_end $found {
    set from [level [get_property $path_end startpoint]]
    set to [level [get_property $path_end endpoint]]
    set kind "[expr {$from eq "top" ? "top" : "engine"}] -> [expr {$to eq "top" ? "top" : "engine"}]"
    set slack [get_property $path_end slack]
    dict lappend kinds $kind $slack
    puts $channel [format "%-6s %-9s %-9s %9.3f  %s -> %s" $check $from $to $slack \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  if {![dict size $kinds]} {
    stop "no $check path crosses a partition pin"
  }
  note [format "%-5s paths across levels: %-18s %9s %9s %9s" $check kind endpoints wns violating]
  foreach kind [lsort [dict keys $kinds]] {
    set slacks [dict get $kinds $kind]
    set violating [llength [lsearch -all -inline -regexp $slacks {^-}]]
    note [format "%-5s paths across levels: %-18s %9d %9.3f %9d" $check $kind [llength $slacks] \
      [tcl::mathfunc::min {*}$slacks] $violating]
  }
  dict set cross_wns $side [tcl::mathfunc::min {*}[concat {*}[dict values $kinds]]]
}
close $channel
report_checks -path_delay max -through $boundary -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -through $boundary -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report

# Judge the session
set failures {}
if {$unannotated_count > 0} {
  lappend failures "$unannotated_count unannotated nets"
}
foreach {name value} [list "setup WNS" $setup_wns "hold WNS" $hold_wns] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    lappend failures "no timed $name"
  } elseif {$value < 0} {
    lappend failures "$name [format %.3f $value] ns"
  }
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set row [format "%-13s %-5s %9.3f %11.3f %9.3f %11.3f %9.3f %9.3f %7d  %s" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns [dict get $cross_wns max] [dict get $cross_wns min] \
  $unannotated_count $verdict]
set channel [open $out_dir/$session.row w]
puts $channel $row
close $channel
note "summary: $row"
if {[llength $failures]} {
  note "FAIL [join $failures {, }]"
  exit 1
}
note "PASS in [expr {[clock seconds] - $start}] s"
