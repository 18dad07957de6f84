# Lane routing layers

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Leave room on the crowded lower layers for pin access and the grid's vias
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.2
set_global_routing_layer_adjustment Metal5 0.3
