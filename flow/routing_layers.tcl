# ============================================================================
# routing_layers.tcl : signal layers and global-route capacity
# ============================================================================

# TopMetal2 belongs to the die grid and is never used here.
set_routing_layers -signal Metal1-TopMetal1

# Metal1 carries the rails and the cell pins, Metal2 and Metal3 the pin
# access, so the router's global stage keeps them mostly free.
set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_global_routing_layer_adjustment TopMetal1    0.00
