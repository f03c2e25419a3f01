set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 carries the SRAM and cell pins and is the slowest layer to clean up in
# detailed routing, so global routing leaves it the most room. With forced
# luminance the output stage draws more wires around the field buffer's
# corners, and 0.65, 0.50 and 0.15 left about 140 resources over capacity
# there.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
