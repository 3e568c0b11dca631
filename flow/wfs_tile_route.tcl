# Element tile: global routing capacity by layer
#
# Detailed routing is slowest where Metal2 is crowded over the cell pins,
# so global routing leaves most of it free. Without Metal5 for signals,
# Metal3 keeps most of its capacity.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_routing_layers -signal Metal2-Metal4
