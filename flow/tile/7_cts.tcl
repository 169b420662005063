set common [file join [file dirname [info script]] .. common]
source $common/open_corners.tcl
source $common/report.tcl
source $common/clock_report.tcl
source [file join [file dirname [info script]] settings.tcl]

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, where the tree runs on M5 at
# 19, so the tree is estimated with M5's values.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# CLOCK TREE
# The tree starts at the clock pin and runs through the root gate. The pin
# registers stay on the ungated branch and are balanced with the rest.
set_max_transition -clock_path $::env(CLOCK_SLEW) [all_clocks]
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
  -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]

# CONSTRAINTS AFTER THE TREE
# Port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
free_scan_enable
set_propagated_clock [all_clocks]
set_max_transition -clock_path $::env(CLOCK_SLEW) [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# CHECKPOINT
estimate_parasitics -placement
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog $::env(OUTPUT).v
set faults [stage_report 7_cts -grid -timing -scan]
incr faults [clock_report]
if {$faults} { exit 1 }
