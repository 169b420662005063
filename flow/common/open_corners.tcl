set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

# TECHNOLOGY AND CELLS
# Setup is repaired at SS and hold at FF in the same session, so both corners
# are loaded from here on.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(EXTRA_LEFS)] { read_lef $lef }
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat $::env(LIBS_$corner) $::env(EXTRA_LIBS_$corner)] { read_liberty -corner $corner $lib }
}
set_dont_use $::env(DONT_USE)

# DESIGN AND CONSTRAINTS
read_db $::env(INPUT).odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] constraints.tcl]
read_constraints $::env(SDC_FUNC)
free_scan_enable
if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
