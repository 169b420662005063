# ROUTING LAYERS
# The top routes M2 to M7. M8 and M9 carry only the supply.
set_routing_layers -signal M2-M7 -clock M4-M7

# PORTS IN FLAT TIMING
# Flat timing counts the port budgets from the mean clock arrival of both
# levels' registers. The tiles' registers sit TILE_LEAD ps after the top's, so
# that mean is about 45 ps after the top's own at SS and 25 ps at FF. The tree
# and route stages repair test_mode's paths against its budget raised by
# FLAT_INPUT_MARGIN, which covers that offset and the flat target above the
# repair margin, and the test outputs' hold against FLAT_HOLD_MARGIN.
proc tighten_ports_for_flat {} {
  set reference [at_mean_arrival core_clk]
  set_input_delay {*}$reference -max [expr {470 + $::env(FLAT_INPUT_MARGIN)}] [get_ports test_mode]
  set_output_delay {*}$reference -min [expr {-$::env(FLAT_HOLD_MARGIN)}] [get_ports {scan_out* mbist_*}]
}
