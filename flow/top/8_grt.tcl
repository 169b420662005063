set ::clock_tree_built 1
set common [file join [file dirname [info script]] .. common]
source $common/open_corners.tcl
source $common/report.tcl
source $common/clock_report.tcl
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan_check.tcl]

tighten_ports_for_flat
source $common/global_route.tcl

# CHECKPOINT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
set faults [stage_report 8_grt -grid -timing]
incr faults [scan_faults]
incr faults [clock_report]
incr faults [route_report]
if {$faults} { exit 1 }
