# Timing repair on the routed wires

# Slew, load, setup and hold are repaired on the global route's estimate, and
# the detailed route then takes some nets round the crowded parts of the layout.
# Extract the routed layout, repair slew and load, then setup and hold, on the
# extracted wires, and route the changed nets again. A level may clear
# RCX_RULES for its final report, so the rules come from ECO_RCX_RULES.
#
# The wires are read as the sign-off corners read them: the via resistance of
# the kit's technology LEF (the platform's RC settings give its cuts a tenth of
# it), and the capacitance of the one extraction scaled for each corner, by
# CORNER_CAP_SCALE (max RC at the slow corner, min RC at the fast one).
set ::eco_rules $::env(ECO_RCX_RULES)
set ::eco_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
set ::eco_hold_args [expr { [env_var_exists_and_non_empty HOLD_REPAIR_ARGS] ? $::env(HOLD_REPAIR_ARGS) : {} }]

source [file join $::env(PROJECT_ROOT) flow scripts corner_parasitics.tcl]

proc eco_parasitics { rules spef } {
  set scales $::env(CORNER_CAP_SCALE)
  foreach {corner scaled} [corner_parasitics "route timing eco" $rules $spef $scales] {
    read_spef -corner $corner $scaled
    puts "route timing eco: $corner corner reads $scaled, capacitance x[dict get $scales $corner]"
  }
}

proc eco_report { label } {
  puts "route timing eco: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# Keep the routed layout from before the repair, for trials of the repair alone
if { ![info exists ::env(ECO_SKIP_SAVE)] } {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb
}

# Repair rounds on the extracted wires, each routing the changed nets again.
# ECO_ROUNDS gives the slew margin of each round, in percent of the limit; the
# rounds end early once setup keeps its margin, hold is met and no slew or load
# limit is broken. A round buffers only the nets whose slew breaks the limit
# less its margin and resizes cells for setup; setup repair adds no buffers,
# since on the incremental global route's estimate it strung up thousands of
# them and the router then did not close.
proc eco_met {} {
  return [expr { [sta::worst_slack -max] >= $::env(ECO_SETUP_MARGIN)
    && [sta::worst_slack -min] >= 0
    && [sta::max_slew_violation_count] == 0
    && [sta::max_capacitance_violation_count] == 0 }]
}

# Route the changed nets and extract. A route that ends with faults stops the
# extraction; the router then goes on from where it stopped, up to
# ECO_ROUTE_RETRIES more calls.
proc eco_route {} {
  detailed_route {*}$::all_args
  set retries 0
  while { [catch { eco_parasitics $::eco_rules $::eco_spef } message] } {
    if { $retries >= $::env(ECO_ROUTE_RETRIES) } {
      error "route timing eco: the route has faults after [expr {$retries + 1}] calls ($message)"
    }
    incr retries
    puts "route timing eco: the route has faults ($message), routing on, call [expr {$retries + 1}]"
    detailed_route {*}$::all_args
  }
}

proc eco_round { label slew_margin } {
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $::env(ECO_CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::eco_hold_args
  detailed_placement
  global_route -end_incremental
  eco_route
  eco_report "$label: repaired and routed again"
  report_check_types -max_slew -max_capacitance -violators
}

eco_parasitics $::eco_rules $::eco_spef
eco_report "routed"
report_check_types -max_slew -max_capacitance -violators

set round 0
foreach slew_margin $::env(ECO_ROUNDS) {
  if { [eco_met] } {
    puts "route timing eco: met after [expr {$round}] rounds"
    break
  }
  incr round
  eco_round "round $round, slew margin $slew_margin%" $slew_margin
}
if { ![eco_met] } {
  puts "route timing eco: not met after $round rounds"
}

# Take out the hold cells that the routed wires do not need, and repair again
# only if that broke a limit
if { [env_var_exists_and_non_empty ECO_HOLD_RECOVERY_GUARD] } {
  source [file join $::env(PROJECT_ROOT) flow scripts hold_recovery.tcl]
  if { ![eco_met] } {
    incr round
    eco_round "round $round, after hold recovery" [lindex $::env(ECO_ROUNDS) end]
  }
  if { ![eco_met] } {
    puts "route timing eco: not met after hold recovery"
  }
}

# Check the antennas again, as sign-off reads the block pins
if { [env_var_equals ECO_BLOCK_PIN_ANTENNAS 1] } {
  source [file join $::env(PROJECT_ROOT) flow scripts block_pin_antennas.tcl]
}
