# Hold cell recovery

# Hold repair at the tree and the global route reads estimated wires and clock
# arrivals, and its cells stay when the routed layout no longer needs them.
# Take out each hold cell whose delay the routed path can spare at every corner,
# keeping the hold margin and a guard for the wire that replaces it, and route
# the joined nets again.
proc hold_cell { inst } {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc hold_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Tell whether a pin's net reaches a port of the block
proc hold_port_net { iterm } {
  if { $iterm eq "" } {
    return 0
  }
  set net [$iterm getNet]
  return [expr { $net ne "NULL" && [llength [$net getBTerms]] > 0 }]
}

proc hold_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

set margin [expr { $::env(ECO_HOLD_MARGIN) + $::env(ECO_HOLD_RECOVERY_GUARD) }]
set block [ord::get_db_block]

# Find the chains of hold cells, each from the cell that a logic cell drives
set chains {}
set pinned [dict create]
foreach inst [$block getInsts] {
  if { ![hold_cell $inst] } {
    continue
  }
  set head 1
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      foreach driver [[$iterm getNet] getITerms] {
        if { [$driver isOutputSignal] && [hold_cell [$driver getInst]] } {
          set head 0
        }
      }
    }
  }
  if { !$head } {
    continue
  }
  set chain [list $inst]
  while { 1 } {
    set net [[hold_output [lindex $chain end]] getNet]
    set cells {}
    set others 0
    foreach sink [$net getITerms] {
      if { ![$sink isInputSignal] } {
        continue
      }
      if { [hold_cell [$sink getInst]] } {
        lappend cells [$sink getInst]
      } else {
        incr others
      }
    }
    if { [llength $cells] != 1 || $others > 0 } {
      break
    }
    lappend chain [lindex $cells 0]
  }
  lappend chains $chain
  # A cell next to a port stays, since it is then the port's only buffer
  if { [hold_port_net [hold_input [lindex $chain 0]]] } {
    dict set pinned [[lindex $chain 0] getName] 1
  }
  if { [hold_port_net [hold_output [lindex $chain end]]] } {
    dict set pinned [[lindex $chain end] getName] 1
  }
}

# Choose the cells that each chain's worst path can spare at every corner
set removed {}
set removed_names [dict create]
set kept 0
foreach chain $chains {
  set end_pin [get_pins [[lindex $chain end] getName]/[[[hold_output [lindex $chain end]] getMTerm] getName]]
  set budgets {}
  set delays {}
  set timed 1
  foreach corner [sta::corners] {
    set corner_name [$corner name]
    set path [find_timing_paths -path_delay min -corner $corner_name -through $end_pin]
    if { [llength $path] == 0 } {
      set timed 0
      break
    }
    set budget [expr { [get_property $path slack] - $margin }]
    set arrivals [dict create]
    foreach point [get_property $path points] {
      dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }

    # Charge the cells already taken out of this path in other chains
    dict for {pin arrival} $arrivals {
      if { [regexp {^(hold[0-9]+)/(.*)$} $pin -> name port] && [dict exists $removed_names $name]
           && [dict exists $arrivals $name/[dict get $removed_names $name]] } {
        set budget [expr { $budget - ([dict get $arrivals $name/[dict get $removed_names $name]] - $arrival) }]
      }
    }
    dict set budgets $corner_name $budget
    foreach inst $chain {
      set name [$inst getName]
      set delay ""
      foreach iterm [$inst getITerms] {
        set pin $name/[[$iterm getMTerm] getName]
        if { [$iterm isInputSignal] && [dict exists $arrivals $pin] } {
          set in_arrival [dict get $arrivals $pin]
        }
        if { [$iterm isOutputSignal] && [dict exists $arrivals $pin] } {
          set out_arrival [dict get $arrivals $pin]
        }
      }
      if { [info exists in_arrival] && [info exists out_arrival] } {
        set delay [expr { $out_arrival - $in_arrival }]
      }
      unset -nocomplain in_arrival out_arrival
      if { $delay eq "" } {
        set timed 0
      }
      dict set delays $corner_name $name $delay
    }
  }
  if { !$timed } {
    incr kept [llength $chain]
    continue
  }
  foreach inst [lreverse $chain] {
    set name [$inst getName]
    if { [dict exists $pinned $name] } {
      incr kept
      continue
    }
    set spare 1
    dict for {corner_name budget} $budgets {
      if { [dict get $delays $corner_name $name] > $budget } {
        set spare 0
      }
    }
    if { !$spare } {
      incr kept
      continue
    }
    dict for {corner_name budget} $budgets {
      dict set budgets $corner_name [expr { $budget - [dict get $delays $corner_name $name] }]
    }
    lappend removed $inst
    dict set removed_names $name [[[hold_output $inst] getMTerm] getName]
  }
}
puts "hold recovery: [llength $chains] chains, [llength $removed] hold cells to take out, $kept kept ([dict size $pinned] beside ports)"

if { [llength $removed] > 0 } {
  global_route -start_incremental

  # Note the pins that each removed cell drives, to find the joined nets
  set names {}
  set sinks {}
  foreach inst $removed {
    lappend names [$inst getName]
    foreach sink [[[hold_output $inst] getNet] getITerms] {
      if { [$sink isInputSignal] && [lsearch -exact $removed [$sink getInst]] < 0 } {
        lappend sinks $sink
      }
    }
  }

  # Take the cells out; an empty list would take out every buffer
  remove_buffers {*}[get_cells $names]

  # Clear the joined nets' wires, so that the router draws them again
  set cleared 0
  foreach sink $sinks {
    set net [$sink getNet]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "hold recovery: took out [llength $names] cells, cleared $cleared joined nets"

  global_route -end_incremental
  eco_route
  eco_report "hold recovery: routed again"
}
