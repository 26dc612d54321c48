# Hold the H-tree to its planned layers in both routers
#
# The plan runs the trunk and the stubs up TopMetal1 and the branches across
# on Metal5, so every net of the trunk, the branches and the stubs keeps to
# Metal5 and TopMetal1, except on its way into a pin. The clock layer range
# of the global route does not hold them there: run R15 routed 200 um of
# clk_htree_trunk_3 and the steps of clk_htree_east_2 and west_2 on Metal4.
# The procedure hold_net_layers comes from the router's hook, NET_LAYERS_HOOK.
if { ![info exists ::env(NET_LAYERS_HOOK)] || ![file readable $::env(NET_LAYERS_HOOK)] } {
  utl::error FLW 940 "NET_LAYERS_HOOK does not name a readable hook that defines hold_net_layers."
}
source $::env(NET_LAYERS_HOOK)
set htree_held {}
foreach htree_net [[ord::get_db_block] getNets] {
  if { [regexp {^clk_htree_(root|trunk_[0-9]+|centre|west(_[0-9]+)?|east(_[0-9]+)?|u_engine[0-9]+)$} [$htree_net getName]] } {
    lappend htree_held [$htree_net getName]
  }
}
# The root, at least one trunk net, the centre, two branch nets on each side and four stubs
if { [llength $htree_held] < 10 } {
  utl::error FLW 941 "Found [llength $htree_held] H-tree nets of the trunk, branches and stubs, expected at least 10."
}
hold_net_layers $htree_held $::env(CLOCK_ROUTING_LAYERS)
puts "H-tree: [llength $htree_held] nets of the trunk, branches and stubs held to $::env(CLOCK_ROUTING_LAYERS)"
