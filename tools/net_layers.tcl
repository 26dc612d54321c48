# Router hook: hold nets to a range of routing layers
#
# laypnr's global and detailed routers both keep a net given set_net_routing
# -layers to that range, leaving it only on the way into a pin. With the clock
# range of set_routing_layers alone, the global route took steps of the H-tree's
# branches to Metal2 and Metal4, and the detailed route took 102 um of the trunk
# to Metal4 beside a TopMetal1 guide. The layout scripts call this procedure,
# so that another router can give it a body of its own.
proc hold_net_layers { nets layers } {
  set_net_routing -layers $layers [get_nets $nets]
}
