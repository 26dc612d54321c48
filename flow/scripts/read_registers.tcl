# Read-data registers under their SRAM pins

source $::env(FLOORPLAN_SETTINGS)

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr { round($::macro_halo_pin * $dbu) }]

# Move every register that samples A_DOUT of a listed macro to the first row
# past the halo facing the pin. Global placement pulls them toward their fanout,
# which put rule-bank data 800 um from its pins.
foreach macro [$block getInsts] {
  set listed 0
  foreach pattern $::read_register_masters {
    if { [string match $pattern [[$macro getMaster] getName]] } {
      set listed 1
    }
  }
  if { !$listed } {
    continue
  }
  set box [$macro getBBox]
  set moved 0
  foreach iterm [$macro getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
      continue
    }
    set pin [$iterm getBBox]
    set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    set below [expr { [$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax] }]
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if { [[$load getMTerm] getName] != "D" || ![[$flop getMaster] isSequential] } {
        continue
      }
      set width [[$flop getMaster] getWidth]
      set x [expr { min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width) }]
      if { $below } {
        set y [expr { [$box yMin] - $halo - $row_height }]
      } else {
        set y [expr { [$box yMax] + $halo }]
      }
      $flop setLocation $x $y
      incr moved
    }
  }
  puts "read registers: $moved moved under the pins of [$macro getName]"
}
