# Global route layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep most of Metal2 and half of Metal3 for pin access, because the cells'
# pins and the detailed router's detours crowd them. Metal4 and Metal5 carry
# the long wires past the macro column.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
