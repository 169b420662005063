set constraint_misses {}

proc note_empty_query {command code result op} {
  if {$code == 0 && [llength $result] == 0 && [lsearch -exact $command -quiet] < 0} {
    lappend ::constraint_misses $command
  }
}

# Reads an SDC and notes each query in it that matched nothing
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries { trace add execution $query leave note_empty_query }
  read_sdc $sdc
  foreach query $queries { trace remove execution $query leave note_empty_query }
}

# scan_en is held at 0 in functional timing and changes only in shift, where
# sign-off times it at 10 ns with a 3 ns input budget. The flow times one mode,
# at the functional period, so it frees scan_en and times its paths within one
# such period from an input delay of 0, well inside the 7 ns that shift leaves
# them. Its hold is checked from the SDC's minimum delay, as in shift.
proc free_scan_enable {} {
  set port [get_ports scan_en]
  unset_case_analysis $port
  set_input_delay {*}[at_mean_arrival core_clk] -max 0 $port
}
