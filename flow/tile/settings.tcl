# ROUTING LAYERS
# The tile routes on M2 to M6 and leaves M7 and up to the top.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
