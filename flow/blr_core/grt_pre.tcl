source $::env(BLOCK_DIR)/routing_layers.tcl
source $::env(BLOCK_DIR)/port_diodes.tcl
