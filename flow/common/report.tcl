proc report_line {channel args} {
  puts $channel [format "%-34s %s" [lindex $args 0] [join [lrange $args 1 end]]]
}

# Master of the cell that drives a port, looking through buffers and inverters
proc port_driver {port} {
  set net [$port getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} { return $master }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq ""} { return "" }
  }
  return ""
}

# Writes OUTPUT.rpt and returns the number of faults that stop the flow
proc stage_report {stage args} {
  set timed [expr {"-timing" in $args}]
  set gridded [expr {"-grid" in $args}]
  set stitched [expr {"-scan" in $args}]
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set out [open $::env(OUTPUT).rpt w]
  set faults {}

  # SIZE
  set cells 0
  set taps 0
  set area 0.0
  set flops 0
  set scan_flops 0
  array set vt {R 0 L 0 SL 0}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} { lappend macros $inst; continue }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match TAPCELL* $name]} { incr taps; set area [expr {$area + $cell_area}]; continue }
    incr cells
    set area [expr {$area + $cell_area}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} { incr vt($flavor) }
    if {[string match DFFHQN* $name]} { incr flops }
    if {[string match SDFH* $name]} { incr scan_flops }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set die [$block getDieArea]
  report_line $out Stage $stage
  report_line $out "Die (um)" [format "%.3f x %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  report_line $out "Core area (um2)" [format %.1f $core_area]
  report_line $out "Standard cells" $cells
  report_line $out "Tap cells" $taps
  report_line $out "Cell area with taps (um2)" [format %.1f $area]
  report_line $out "Utilization (%)" [format %.1f [expr {100.0 * $area / $core_area}]]
  report_line $out "Plain flops" $flops
  report_line $out "Scan flops" $scan_flops
  set slvt_share [expr {$cells ? 100.0 * $vt(SL) / $cells : 0}]
  report_line $out "Cells RVT/LVT/SLVT" "$vt(R) $vt(L) $vt(SL)" [format "(SLVT %.1f%%)" $slvt_share]
  if {$slvt_share > 28.0} { lappend faults "SLVT share [format %.1f $slvt_share]% is over 28%" }

  # CONSTRAINTS
  report_line $out "Queries that match nothing" [llength $::constraint_misses]
  foreach miss $::constraint_misses { puts $out "  $miss"; lappend faults "constraint matches nothing: $miss" }
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
  set unconstrained 0
  regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> unconstrained

  # An endpoint fed only from an asynchronous input has no clocked arrival, so
  # the timer lists it, though a maximum delay bounds it. Such an endpoint is
  # counted apart, and only one without a timed path is a fault.
  set bounded 0
  if {$unconstrained > 0} {
    foreach line [split $text \n] {
      if {![regexp {^\s+(\S+)$} $line -> name]} { continue }
      set pin [get_pins -quiet $name]
      if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]]} { incr bounded }
    }
    set unconstrained [expr {$unconstrained - $bounded}]
  }
  report_line $out "Unconstrained endpoints" $unconstrained
  report_line $out "Endpoints bounded by a maximum delay" $bounded
  set lines [split [string trimright $text] \n]
  if {[llength $lines] > 40} { set lines [concat [lrange $lines 0 39] [list "  ... [expr {[llength $lines] - 40}] more lines"]] }
  if {[string trim $text] ne ""} { puts $out [join $lines \n] }
  if {$unconstrained > 0} { lappend faults "$unconstrained unconstrained endpoints" }
  if {[regexp {unclocked|no clock|loop} $text]} { lappend faults "clocks or loops: see check_setup above" }

  # MACROS
  set illegal 0
  foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    if {![$inst isFixed] || !$inside || [$inst getOrient] ni {R0 MX MY R180}} {
      incr illegal
      puts $out "  illegal macro [$inst getName] at [$inst getOrient] [$inst getPlacementStatus]"
    }
  }
  report_line $out "Macros, illegal" "[llength $macros], $illegal"
  if {$illegal} { lappend faults "$illegal illegal macros" }

  # NAMES
  # A net and an instance of one name cannot stand in one Verilog module, and
  # the sign-off's netlist reader stops on the written netlist.
  set shared 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      incr shared
      if {$shared <= 5} { puts $out "  net and instance named [$net getName]" }
    }
  }
  report_line $out "Names of a net and an instance" $shared
  if {$shared} { lappend faults "$shared names shared by a net and an instance" }

  # SUPPLIES
  set open_supply 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supply }
    }
  }
  report_line $out "Unconnected supply pins" $open_supply
  if {$open_supply} { lappend faults "$open_supply unconnected supply pins" }
  if {$gridded} {
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      set wired [expr {$net ne "NULL" && [llength [$net getSWires]] > 0 && [llength [$net getBTerms]] > 0}]
      report_line $out "$net_name grid with pins" [expr {$wired ? "yes" : "no"}]
      if {!$wired} { lappend faults "$net_name has no grid or no pin" }
    }
  }

  # SCAN CHAINS
  if {$stitched} {
    set loose 0
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      set serial [[$inst findITerm SI] getNet]
      if {$serial eq "NULL" || $serial eq [[$inst findITerm QN] getNet]} { incr loose }
    }
    set chained {}
    foreach port [$block getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        if {![string match SDFH* [port_driver $port]]} { lappend chained [$port getName] }
      }
    }
    report_line $out "Scan flops off a chain" $loose
    report_line $out "Scan outputs not on a chain" [llength $chained]
    if {$loose} { lappend faults "$loose scan flops are not stitched" }
    if {[llength $chained]} { lappend faults "scan outputs without a chain: $chained" }
  }

  # TIMING
  if {$timed} {
    with_output_to_variable wns { report_worst_slack -max -digits 1 }
    with_output_to_variable tns { report_tns -digits 1 }
    with_output_to_variable hold { report_worst_slack -min -digits 1 }
    report_line $out "Setup WNS (ps)" [lindex [string trim $wns] end]
    report_line $out "Setup TNS (ps)" [lindex [string trim $tns] end]
    report_line $out "Hold WNS (ps)" [lindex [string trim $hold] end]
    with_output_to_variable paths { report_checks -path_delay max -group_path_count 10 -format end }
    puts $out [string trimright $paths]
    with_output_to_variable worst { report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 }
    puts $out [string trimright $worst]
  }

  # VERDICT
  report_line $out Faults [llength $faults]
  foreach fault $faults { puts $out "  $fault" }
  close $out
  foreach fault $faults { puts "FAULT: $fault" }
  return [llength $faults]
}
