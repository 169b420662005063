set ::clock_tree_built 1
set common [file join [file dirname [info script]] .. common]
source $common/open_corners.tcl
source $common/report.tcl
source $common/clock_report.tcl
source [file join [file dirname [info script]] .. top settings.tcl]
source [file join [file dirname [info script]] .. top scan_check.tcl]
source $common/final.tcl

# NEW PATHS
# Hold on the endpoints that the patch stage moved, now on extracted wires.
set in [open [file join [file dirname $::env(INPUT)] 11_eco_patch.changes.tcl]]
eval [read $in]
close $in
set endpoints [lmap entry $eco_connections { string cat [lindex $entry 0] / [lindex $entry 1] }]
set spares [file join [file dirname $::env(INPUT)] 11_eco_patch.spares.tcl]
if {[file exists $spares]} {
  source $spares
  foreach entry $eco_spares {
    lassign $entry name spare cell
    if {[string match SDF* $cell]} { lappend endpoints $spare/D }
  }
}
set misses 0
set lines {}
foreach name $endpoints {
  set ends [find_timing_paths -to [get_pins $name] -path_delay min -corner FF]
  if {![llength $ends]} {
    lappend lines [list "Hold on $name" "not checked (no timed path)"]
    continue
  }
  set slack [get_property [lindex $ends 0] slack]
  lappend lines [list "Hold on $name" [format "%.1f ps" $slack]]
  if {$slack < 0} { incr misses }
}

# REPORT
set faults [stage_report 13_eco_final -grid -timing]
incr faults [scan_faults]
incr faults [clock_report]
set out [open $::env(OUTPUT).rpt a]
foreach line $lines { report_line $out {*}$line }
close $out
if {$faults || $misses} { exit 1 }
