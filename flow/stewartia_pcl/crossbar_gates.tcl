# Byte-select clock gates at their crossbar

# Each crossbar's byte-select registers hang on one clock gate per database.
# Left free, global placement drew both gates to the configuration master's
# decode and all 364 byte-select registers with them, into the band beside the
# west inner counter, where every eastbound wire passes and the select wires
# then ran back to both crossbars. Stand each gate at the middle of its
# crossbar's key pins, one above and one below the spine's centre line, and
# hold it there through global placement, so that the registers gather at
# the multiplexers they select.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_offset [expr {round($::env(CROSSBAR_GATE_OFFSET) * $dbu)}]

# Find the partitions, whose key pins set each crossbar's middle
set engines [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "pcl_engine" && [regexp {u_engine(\d+)$} [$inst getName] -> index] } {
    dict set engines $index $inst
  }
}
set spine_bottom [expr {round($::env(PARTITION_HEIGHT) * $dbu)}]
set spine_top [expr {[[$block getDieArea] yMax] - $spine_bottom}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

# Rows by height, for a legal slot
set rows {}
foreach row [$block getRows] {
  lappend rows [list [[$row getBBox] yMin] $row]
}
set rows [lsort -integer -index 0 $rows]

proc crossbar_gate_slot { rows x y width } {
  foreach entry $rows {
    lassign $entry row_y row
    set box [$row getBBox]
    set height [[$row getSite] getHeight]
    if { $y >= $row_y && $y < $row_y + $height && $x >= [$box xMin] && $x + $width <= [$box xMax] } {
      set site [[$row getSite] getWidth]
      set snapped [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
      return [list $snapped $row_y [$row getOrient]]
    }
  }
  return {}
}

set placed 0
foreach {side pair} {west {0 3} east {1 2}} {
  set xs {}
  foreach index $pair {
    if { ![dict exists $engines $index] } {
      utl::error FLW 950 "Partition u_engine$index is missing, so the $side crossbar has no key pins."
    }
    foreach iterm [[dict get $engines $index] getITerms] {
      if { [string match "key_data*" [[$iterm getMTerm] getName]] } {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  if { [llength $xs] == 0 } {
    utl::error FLW 951 "No key pins found on the $side pair."
  }
  set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]

  # Database 0 of a crossbar serves its north partition, database 1 its south one
  foreach database {0 1} offset [list $gate_offset [expr {-$gate_offset}]] {
    set name "u_crossbar_${side}.g_database\\\[$database\\\].u_bank_gate.u_cell"
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      utl::error FLW 952 "Clock gate $name is missing from the netlist."
    }
    set slot [crossbar_gate_slot $rows $middle_x [expr {$spine_middle + $offset}] [[$inst getMaster] getWidth]]
    if { $slot eq {} } {
      utl::error FLW 953 "No row under the $side crossbar for $name."
    }
    lassign $slot x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr placed
    puts [format "Crossbar gate %s at (%.2f, %.2f) um" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
puts "Crossbar gates: $placed held at their crossbars through global placement"
