# ROUTING LAYERS
# The top routes M2 to M7. M8 and M9 carry only the supply.
set_routing_layers -signal M2-M7 -clock M4-M7

# SCAN ENABLE
# The flow leaves scan_en free so that shift paths get hold repair. Its setup
# paths are cut here, because scan_en is constant in functional timing and has
# 3 ns of its 10 ns period in shift.
set_false_path -setup -from [get_ports scan_en]
