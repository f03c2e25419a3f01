source $::env(BLOCK_DIR)/routing_layers.tcl

# Global routing alone takes 0.05 more of Metal2 and Metal3 than placement
# estimates with. With the spare groups the hinterp wires under the field
# buffer and the lane wires past its north-east corner came out one track
# over capacity in four places (GRT-0116).
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.35

source $::env(BLOCK_DIR)/port_diodes.tcl
