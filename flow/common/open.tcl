source [file join [file dirname [info script]] platform.tcl]

read_db $::env(INPUT).odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] constraints.tcl]
read_constraints $::env(SDC_FUNC)

# The flow times shift paths at the functional clock so that they get hold
# repair. Both modes hold scan_en by case analysis at sign-off.
unset_case_analysis [get_ports scan_en]
