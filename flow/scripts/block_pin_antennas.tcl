# Antennas at block pins

# A partition's abstract gives each input's gate area on the layer where the
# partition's own wire first reaches a gate, so the router's antenna check takes
# a long top-level wire on a lower layer into the pin as harmless. Sign-off's
# check counts the gate area on every layer, and failed R13's first layout on
# one such wire (252.68 against 200 on Metal2). Give each block input its gate
# area on every routing layer below, then repair with metal bridges alone,
# since sign-off gives no credit to the diodes beside the pins.
set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    lappend layers $layer
  }
}

set added 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { ![$master isBlock] } {
      continue
    }
    foreach mterm [$master getMTerms] {
      if { [$mterm getIoType] ne "INPUT" || ![$mterm hasDefaultAntennaModel] } {
        continue
      }
      set model [$mterm getDefaultAntennaModel]
      set stated [$model getGateArea]
      if { [llength $stated] == 0 } {
        continue
      }
      set area [tcl::mathfunc::max {*}[lmap entry $stated { lindex $entry 0 }]]
      set named [lmap entry $stated { [lindex $entry 1] getName }]
      foreach layer $layers {
        if { [lsearch -exact $named [$layer getName]] < 0 } {
          $model addGateAreaEntry $area $layer
          incr added
        }
      }
    }
  }
}
puts "block pin antennas: gate area added on $added pin layers"

# Repair what that shows, and route the bridges
set violations [check_antennas]
puts "block pin antennas: $violations nets over the antenna rules"
if { $violations > 0 } {
  repair_antennas -jumper_only
  eco_route
  eco_report "block pin antennas: bridged and routed again"
  set violations [check_antennas]
  puts "block pin antennas: $violations nets over the antenna rules after the bridges"
}
