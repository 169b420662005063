set ::clock_tree_built 1
set common [file join [file dirname [info script]] .. common]
source $common/open_corners.tcl
source $common/report.tcl
source $common/clock_report.tcl
source [file join [file dirname [info script]] .. top settings.tcl]
source [file join [file dirname [info script]] .. top scan_check.tcl]

# DETAILED ROUTE
# Only the nets that the patch stage left without wires have guides to follow;
# every other net keeps its wires.
set drc_rpt $::env(OUTPUT).drc.rpt
detailed_route -output_drc $drc_rpt -verbose 1

# FILL
# Puts fill back where the patch stage took it out for new cells. A metal-only
# change took none out.
if {$::env(ECO_MODE) ne "metal"} {
  filler_placement $::env(FILL_CELLS)
  global_connect
}
check_placement -verbose

# CHECKPOINT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
set violations 0
if {[file exists $drc_rpt]} {
  set in [open $drc_rpt]
  foreach line [split [read $in] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
  }
  close $in
}
set faults [stage_report 12_eco_route -grid]
set out [open $::env(OUTPUT).rpt a]
report_line $out "Router violations" $violations
close $out
if {$faults || $violations} { exit 1 }
