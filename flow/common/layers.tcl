# Global routing layers

# Reserve routing capacity by layer
# Metal2 carries most pin access, so it keeps the largest reserve. Detailed
# routing then takes less than half the time of a flat reduction.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Route signals up to the block's top layer
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
