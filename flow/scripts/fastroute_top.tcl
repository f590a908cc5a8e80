# Top global route set-up

# Keep a quarter of M2 for the cells' own pins, and less of the layers above
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.1
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
