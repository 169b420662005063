set common [file join [file dirname [info script]] .. common]
source $common/open.tcl
source $common/report.tcl
source [file join [file dirname [info script]] settings.tcl]
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Port buffers isolate the pins from the logic behind them, and repair builds
# the buffer trees of high-fanout nets such as scan_en.
buffer_ports
repair_design
foreach flavor {R L SL} {
  repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_$flavor/L
  repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_$flavor/H
}

# LEGALIZATION AND TIMING REPAIR
detailed_placement

# Spare cells stay where the first legalization put them.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKPOINT
estimate_parasitics -placement
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog $::env(OUTPUT).v
if {[stage_report 6_dpl -grid -timing -scan]} { exit 1 }
