# ROUTING LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-Metal5

# CAPACITY
# Metal2 takes the macro and cell pins, so the global route leaves most of it to the detailed
# router; Metal3 keeps half, and the upper layers nearly all.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
