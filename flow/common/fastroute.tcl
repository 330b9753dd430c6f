# Global routing layers

# Route the clock tree's upper nets from MIN_CLOCK_ROUTING_LAYER up, where a level sets it
set clock_bottom $::env(MIN_ROUTING_LAYER)
if {[info exists ::env(MIN_CLOCK_ROUTING_LAYER)]} {
  set clock_bottom $::env(MIN_CLOCK_ROUTING_LAYER)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $clock_bottom-$::env(MAX_ROUTING_LAYER)

# Keep Metal2 and Metal3 lightly loaded, since crowding them slows detailed routing most
set metal3_adjustment 0.5
if {[info exists ::env(METAL3_ADJUSTMENT)]} {
  set metal3_adjustment $::env(METAL3_ADJUSTMENT)
}
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 $metal3_adjustment
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
