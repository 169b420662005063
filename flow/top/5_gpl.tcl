set common [file join [file dirname [info script]] .. common]
source $common/open.tcl
source $common/report.tcl
source [file join [file dirname [info script]] settings.tcl]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# CHECKPOINT
estimate_parasitics -placement
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog $::env(OUTPUT).v
set faults [stage_report 5_gpl -grid -timing]
source [file join [file dirname [info script]] scan_check.tcl]
if {$faults + [scan_faults]} { exit 1 }
