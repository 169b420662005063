# Routes globally and returns the overflow left in the final congestion table
proc route_globally {} {
  with_output_to_variable text { global_route -congestion_report_file $::env(OUTPUT).congestion.rpt -verbose }
  puts $text
  set overflow 0
  regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $text -> horizontal vertical overflow
  return $overflow
}

# FIRST ROUTE
route_globally
estimate_parasitics -global_routing

# REPAIR ON ROUTED WIRES
# Electrical repair is left to the placement and tree stages. Run again on
# routed wires, it buffered a third of the top's nets for no limit that
# failed, and timing repair then took most of them out again.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN)
detailed_placement
check_placement -verbose

# SECOND ROUTE
# Repair moved and added cells, so the guides are built again for them.
set overflow [route_globally]
estimate_parasitics -global_routing

proc route_report {} {
  set out [open $::env(OUTPUT).rpt a]
  puts $out [format "%-34s %s" "Global route overflow" $::overflow]
  puts $out [format "%-34s %s" "Antenna violations" [check_antennas]]
  close $out
  expr {$::overflow > 0}
}
