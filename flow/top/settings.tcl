# ROUTING LAYERS
# The top routes M2 to M7. M8 and M9 carry only the supply.
set_routing_layers -signal M2-M7 -clock M4-M7
