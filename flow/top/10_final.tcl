set ::clock_tree_built 1
set common [file join [file dirname [info script]] .. common]
source $common/open_corners.tcl
source $common/report.tcl
source $common/clock_report.tcl
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan_check.tcl]
source $common/final.tcl

# REPORT
set faults [stage_report 10_final -grid -timing]
incr faults [scan_faults]
incr faults [clock_report]
if {$faults} { exit 1 }
