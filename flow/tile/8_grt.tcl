set ::clock_tree_built 1
set common [file join [file dirname [info script]] .. common]
source $common/open_corners.tcl
source $common/report.tcl
source $common/clock_report.tcl
source [file join [file dirname [info script]] settings.tcl]

# PIN RUNS
# The top's wires reach the tile pins from the south edge. The tile's own
# horizontal wiring is kept out of a strip along that edge, so each pin is
# left with a straight run on its own track, and the abstract can leave the
# strip open on M3 and M5. Above the strip, wires may still jog around the
# grid's vias at the first rail.
set block [ord::get_db_block]
set die [$block getDieArea]
set pin_run [expr {round($::env(PIN_RUN) * [$block getDefUnits])}]
foreach layer {M2 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $pin_run}]
}

source $common/global_route.tcl

# CHECKPOINT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
set faults [stage_report 8_grt -grid -timing -scan]
incr faults [clock_report]
incr faults [route_report]
if {$faults} { exit 1 }
