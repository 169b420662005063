source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] constraints.tcl]

# The placed block has no clock tree yet, and its bare clock nets would give
# the views nanoseconds of clock slew. The slow session builds a tree for the
# views alone, and the other corners read that same database.
set views $::env(VIEWS)
file mkdir $views
set estimate [file join $views clock_estimate.odb]
if {$corner eq "SS"} {
  read_db $::env(INPUT).odb
} else {
  read_db $estimate
}
source $::env(PLATFORM_DIR)/setRC.tcl

# The timing views leave out the drivers of the ports. A driver on the clock
# port would add its delay to every arc, and the top times the real drivers.
set sdc_in [open $::env(SDC_FUNC)]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_copy [file join $views $::env(LEVEL).views.sdc]
set sdc_out [open $sdc_copy w]
puts $sdc_out [join [lsearch -all -inline -not -regexp [split $sdc_text \n] {^\s*set_driving_cell}] \n]
close $sdc_out
read_constraints $sdc_copy

# Scan paths stay in the views so that the top can time shift mode with them.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# CLOCK TREE ESTIMATE
if {$corner eq "SS"} {
  clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R}
  detailed_placement
  write_db $estimate
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1

# VIEWS
write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) \
  [file join $views $::env(LEVEL)_$corner.lib]

# ABSTRACT
# The layout is not routed yet, so the abstract reserves M1 to M5 over the
# core and M6 between the bands. The band blockages themselves are dropped,
# which leaves the bands open to the top's buses.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} continue
    lappend bands [list [$box yMin] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
  set y [$die yMin]
  foreach band [lsort -integer -index 0 $bands] {
    lassign $band low high
    if {$low > $y} { odb::dbObstruction_create $block [$tech findLayer M6] [$core xMin] $y [$core xMax] $low }
    set y [expr {max($y, $high)}]
  }
  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$core xMin] [$core yMin] [$core xMax] [$core yMax]
  }
  write_abstract_lef [file join $views $::env(LEVEL).lef]
}
if {[llength $::constraint_misses]} {
  puts "Queries that match nothing: $::constraint_misses"
  exit 1
}
