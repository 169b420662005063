# The SPEF takes its units from the Liberty, which must be read first
foreach lib $::env(LIBS_SS) { read_liberty $lib }
read_db $::env(INPUT).odb
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(OUTPUT)
