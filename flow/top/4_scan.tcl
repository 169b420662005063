set common [file join [file dirname [info script]] .. common]
source $common/open.tcl
source $common/report.tcl

# SCAN FLOPS
source $common/scan_swap.tcl
global_connect

# CHECKPOINT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
if {[stage_report 4_scan -grid]} { exit 1 }
