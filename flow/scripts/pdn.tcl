# Power grid with SRAM straps

# Connect cell and SRAM supply pins, the array supply to VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: Metal1 rails under TopMetal1 straps, which are the pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 13.6 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the SRAM Metal4 supply pins with Metal5 straps.
# A 20 um pitch puts a VDD strap over both the periphery (VDD!, lowest 38.8 um)
# and the array (VDDARRAY!) of either orientation.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] && [lsearch -exact $sram_masters $name] < 0 } {
    lappend sram_masters $name
  }
}
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
