# Scan chain stitching by location

source $::env(FLOORPLAN_SETTINGS)

set block [ord::get_db_block]

# Place the cells once if global placement was skipped for fixed ports
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  puts "scan stitch: $unplaced cells unplaced, running a first global placement"
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# Follow a net back through buffers and inverters to its source
proc net_source { net } {
  for { set depth 0 } { $depth < 8 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] == "INPUT" } {
          return [list port [$bterm getName]]
        }
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return {none ""}
    }
    set master [[$driver getInst] getMaster]
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 || ![regexp {_(buf|inv|dlygate)} [$master getName]] } {
      return [list cell [[$driver getInst] getName]]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {none ""}
}

# Remove a net that drives nothing, with the buffers and ties behind it
proc remove_dead_drivers { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if { ![regexp {_(buf|inv|tie)} [[$inst getMaster] getName]] } {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
}

# Collect the scan flops and the ones that must not end a chain.
# The register that first samples an asynchronous port is a synchronizer
# stage, and the crossing check fails on a chain that ends there.
set asynchronous_ports {rst_n}
set flops {}
set no_end {}
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if { $sce == "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  lappend flops $inst
  set data_net [[$inst findITerm D] getNet]
  if { $data_net != "NULL" } {
    lassign [net_source $data_net] kind source
    if { $kind == "port" && $source in $asynchronous_ports } {
      lappend no_end [$inst getName]
    }
  }
  if { [$inst findITerm Q] != "NULL" && [[$inst findITerm Q] getNet] != "NULL" } {
    if { [llength [[[$inst findITerm Q] getNet] getBTerms]] > 0 } {
      lappend no_end [$inst getName]
    }
  }
}
puts "scan stitch: [llength $flops] scan flops, [llength $no_end] may not end a chain"

# Order one set of flops north in its west half and back south in its east half
proc serpentine { insts direction } {
  set strip [expr { round(15.12 * [[ord::get_db_block] getDbUnitsPerMicron]) }]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr { $y / $strip }]
    set along [expr { $band % 2 == 0 ? $x : -$x }]
    if { $direction == "south" } {
      set band [expr { -$band }]
      set along [expr { -$along }]
    }
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Order one set of flops by columns from west to east, north in one column and
# south in the next. Each link then stays in its column or steps to the next one,
# so a chain crosses any upright cut of the layout at most once, where rows cross
# every cut within a chain's reach once a row.
proc columns { insts } {
  set strip [expr { round(15.12 * [[ord::get_db_block] getDbUnitsPerMicron]) }]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr { $x / $strip }]
    set along [expr { $column % 2 == 0 ? $y : -$y }]
    lappend keyed [list $column $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc x_sorted { insts } {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [$inst getLocation] 0] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

# Order within a chain by rows (SCAN_ORDER = rows, the default) or by columns
set ::scan_order [expr { [info exists ::env(SCAN_ORDER)] ? $::env(SCAN_ORDER) : "rows" }]
if { $::scan_order ni {rows columns} } {
  error "SCAN_ORDER is $::scan_order, not rows or columns"
}

# Split the flops into equal chains by x, west first
set sorted [x_sorted $flops]
set chain_size [expr { ([llength $sorted] + $::scan_chain_count - 1) / $::scan_chain_count }]
for { set chain 0 } { $chain < $::scan_chain_count } { incr chain } {
  set members [lrange $sorted [expr { $chain * $chain_size }] [expr { ($chain + 1) * $chain_size - 1 }]]
  if { $::scan_order == "columns" } {
    set order [columns $members]
  } else {
    set half [expr { [llength $members] / 2 }]
    set order [concat [serpentine [lrange $members 0 [expr { $half - 1 }]] north] \
      [serpentine [lrange $members $half end] south]]
  }

  # Move the nearest allowed flop to the end of the chain
  for { set last [expr { [llength $order] - 1 }] } { $last >= 0 } { incr last -1 } {
    if { [lsearch -exact $no_end [[lindex $order $last] getName]] < 0 } {
      break
    }
  }
  if { $last < 0 } {
    error "scan chain $chain has no flop that may end it"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # Connect scan_in, each Q to the next SCD, and the last Q to scan_out
  set in_term [$block findBTerm "$::scan_in_port\[$chain\]"]
  set out_term [$block findBTerm "$::scan_out_port\[$chain\]"]
  if { $in_term == "NULL" || $out_term == "NULL" } {
    error "scan ports of chain $chain are missing"
  }
  set net [$in_term getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "$::scan_in_port\[$chain\]"]
    $in_term connect $net
  }
  foreach inst $order {
    set scd [$inst findITerm SCD]
    if { [$scd getNet] != "NULL" } {
      $scd disconnect
    }
    $scd connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $net
    }
  }

  # Replace the constant on scan_out by the last flop
  set old_net [$out_term getNet]
  if { $old_net != "NULL" } {
    $out_term disconnect
    remove_dead_drivers $old_net
  }
  $out_term connect $net
  puts "scan chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
