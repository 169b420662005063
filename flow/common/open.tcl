source [file join [file dirname [info script]] platform.tcl]

read_db $::env(INPUT).odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] constraints.tcl]
read_constraints $::env(SDC_FUNC)
free_scan_enable
