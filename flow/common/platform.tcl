set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

# TECHNOLOGY AND CELLS
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(EXTRA_LEFS)] { read_lef $lef }
foreach lib [concat $::env(LIBS_$corner) $::env(EXTRA_LIBS_$corner)] { read_liberty $lib }
set_dont_use $::env(DONT_USE)

