# Routing blockages over placed macros

# Block one layer for signal wires over the macros of one master, once they are
# placed: OVER_MACRO_BLOCKAGE = MASTER LAYER
lassign $::env(OVER_MACRO_BLOCKAGE) over_master over_layer
set over_block [ord::get_db_block]
set over_tech_layer [[[ord::get_db] getTech] findLayer $over_layer]
if { $over_tech_layer eq "NULL" } {
  utl::error FLW 935 "OVER_MACRO_BLOCKAGE names layer $over_layer, which the technology lacks."
}
set over_count 0
foreach over_inst [$over_block getInsts] {
  if { [[$over_inst getMaster] getName] ne $over_master } {
    continue
  }
  if { ![$over_inst isPlaced] } {
    utl::error FLW 934 "Macro [$over_inst getName] is not placed yet."
  }
  set over_box [$over_inst getBBox]
  odb::dbObstruction_create $over_block $over_tech_layer \
    [$over_box xMin] [$over_box yMin] [$over_box xMax] [$over_box yMax]
  incr over_count
}
if { $over_count == 0 } {
  utl::error FLW 933 "OVER_MACRO_BLOCKAGE names $over_master, which has no instance."
}
puts "Blocked $over_layer for signal wires over $over_count $over_master macros"
