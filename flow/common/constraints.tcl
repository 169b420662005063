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
