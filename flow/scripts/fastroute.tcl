# Global routing capacity

# Reserve most of Metal2 for pin access and part of Metal3, half unless a level sets it
set metal3_adjustment [expr {[info exists ::env(METAL3_ADJUSTMENT)] ? $::env(METAL3_ADJUSTMENT) : 0.5}]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 $metal3_adjustment
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# Keep the upper clock tree on its planned layers where a level plans them
if { [info exists ::env(CLOCK_ROUTING_LAYERS)] && $::env(CLOCK_ROUTING_LAYERS) ne "" } {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
