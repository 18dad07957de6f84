# Lane global routing capacity

# Metal2 and Metal3 carry the pin access and the grid's vias, so they are
# held back further at routing than at placement.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
