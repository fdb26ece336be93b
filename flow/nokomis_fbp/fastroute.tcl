# Global route layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep the platform's own 5% of every layer. A larger share of Metal2 for pin
# access only shortens the detailed router's run, which takes seconds here,
# and shows the spine's wiring as overflow that the detailed router then clears.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05
