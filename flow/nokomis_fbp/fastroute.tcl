# Global route layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep half of Metal2 for pin access in the spine. The west channels carry
# their signals on Metal3 and Metal5 at up to 60% of the tracks, so those
# layers lose no more than the router's usual share.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
