# GUIDES
global_route -verbose

# DETAILED ROUTE
set drc_rpt $::env(OUTPUT).drc.rpt
detailed_route -output_drc $drc_rpt -verbose 1

# Violations left by the router, counted from its report
proc drc_report {} {
  set violations 0
  if {[file exists $::drc_rpt]} {
    set in [open $::drc_rpt]
    foreach line [split [read $in] \n] {
      if {[string match "violation type:*" [string trim $line]]} { incr violations }
    }
    close $in
  }
  set out [open $::env(OUTPUT).rpt a]
  puts $out [format "%-34s %s" "Router violations" $violations]
  close $out
  return 0
}
