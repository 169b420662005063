# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# FINAL VIEWS
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
set final [file join [file dirname $::env(OUTPUT)] final]
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
file copy -force $::env(OUTPUT).odb $final.odb
file copy -force $::env(OUTPUT).def $final.def
write_verilog $final.v

set spef $final.spef
source [file join [file dirname [info script]] extracted.tcl]
