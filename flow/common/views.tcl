set ::clock_tree_built 1
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] constraints.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set views $::env(VIEWS)
read_db $::env(INPUT).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS
# The timing views leave out the drivers of the ports. A driver on the clock
# port would add its delay to every arc, and the top times the real drivers.
set sdc_in [open $::env(SDC_FUNC)]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_copy [file join $views $::env(LEVEL).routed.sdc]
set sdc_out [open $sdc_copy w]
puts $sdc_out [join [lsearch -all -inline -not -regexp [split $sdc_text \n] {^\s*set_driving_cell}] \n]
close $sdc_out
set drivers [lsearch -all -inline -regexp [split $sdc_text \n] {^\s*set_driving_cell}]

# Port delays are kept as they are read, to be counted again from the mean
set port_budgets {}
foreach command {set_input_delay set_output_delay} {
  rename $command sdc_$command
  proc $command {args} "lappend ::port_budgets \[list $command \$args\]; sdc_$command {*}\$args"
}
read_constraints $sdc_copy
foreach command {set_input_delay set_output_delay} {
  rename $command {}
  rename sdc_$command $command
}
set_propagated_clock [all_clocks]

# Scan paths stay in the views so that the top can time shift mode with them.
unset_case_analysis [get_ports scan_en]
read_spef $::env(INPUT).spef

# TIMING VIEW
write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) \
  [file join $views $::env(LEVEL)_$corner.lib]
set out [open [file join $views $::env(LEVEL)_$corner.rpt] w]
set registers [all_registers -edge_triggered -clock_pins]
set arrivals [dict values [clock_arrivals $registers]]
lassign [spread $arrivals] low mean high
puts $out [format "Insertion %s min/mean/max (ps)  %.1f / %.1f / %.1f" $corner $low $mean $high]
puts $out [format "Largest clock pin slew (ps)      %.1f" [clock_pin_slew $registers]]
with_output_to_variable wns { report_worst_slack -max -digits 1 }
with_output_to_variable hold { report_worst_slack -min -digits 1 }
puts $out "Setup [string trim $wns]"
puts $out "Hold [string trim $hold]"

# PORT OFFSETS
# The top counts its port budgets from one register's clock arrival, late for
# inputs and early for outputs, with the common clock path credited on
# outputs. The level above counts them from the mean arrival, which gave up
# to 30 ps more slack. Each port's arcs are moved by the difference, timed
# here once from the register and once from the mean, so that the view gives
# the top's own port slack. Ports that no functional path passes take the
# largest move of their check.
if {[info exists ::env(VIEW_OFFSETS)] && $::env(VIEW_OFFSETS)} {
  set_case_analysis 0 [get_ports scan_en]
  foreach line $drivers { eval $line }

  proc port_slacks {} {
    set slacks {}
    set clock_sources {}
    foreach clock [all_clocks] { lappend clock_sources {*}[get_full_name [get_property $clock sources]] }
    foreach {way direction} {-from input -to output} {
      foreach port [get_ports * -filter "direction == $direction"] {
        set name [get_full_name $port]
        if {$name in $clock_sources} continue
        foreach check {max min} {
          set ends [find_timing_paths $way $port -path_delay $check -group_path_count 1 -endpoint_path_count 1]
          if {[llength $ends]} { dict set slacks $name $check [get_property [lindex $ends 0] slack] }
        }
      }
    }
    return $slacks
  }
  set from_register [port_slacks]

  foreach clock [all_clocks] {
    set mean_arrival([get_name $clock]) [mean_clock_arrival [get_name $clock]]
    if {$mean_arrival([get_name $clock]) <= 0} {
      puts "no clock arrival at the registers of [get_name $clock]"
      exit 1
    }
  }
  foreach budget $port_budgets {
    lassign $budget command words
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} continue
    set words [lreplace $words $at [expr {$at + 1}]]
    set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    for {set index 0} {$index < [llength $words]} {incr index} {
      if {[lindex $words $index] eq "-clock"} { incr index; continue }
      if {[string is double -strict [lindex $words $index]]} break
    }
    if {$index == [llength $words]} {
      puts "no delay in $command $words"
      exit 1
    }
    $command {*}[lreplace $words $index $index [expr {[lindex $words $index] + $sign * $mean_arrival($clock)}]]
  }
  set from_mean [port_slacks]
  if {![dict size $from_mean]} {
    puts "no port path to move"
    exit 1
  }

  set offsets {}
  set largest {max 0.0 min 0.0}
  dict for {port slacks} $from_mean {
    dict for {check slack} $slacks {
      set offset [expr {$slack - [dict get $from_register $port $check]}]
      dict set offsets $port $check $offset
      dict set largest $check [expr {max([dict get $largest $check], $offset)}]
    }
  }
  dict for {check offset} $largest {
    puts $out [format "Largest port offset %s %s (ps)     %.1f" $corner $check $offset]
  }
  set table [open [file join $views $::env(LEVEL)_$corner.offsets] w]
  dict for {port moves} $offsets { puts $table "$port [dict get $moves]" }
  close $table

  # Setup and hold arcs of an input grow by its offsets. An output's late
  # clock-to-output arcs grow and its early ones, in the groups with an
  # sdf_cond, shrink. Each move is larger than the offset by a guard and a
  # share of its size, because the level above derates the moved
  # clock-to-output arcs again and the view is only exact to a fraction of a
  # picosecond.
  set lib_file [file join $views $::env(LEVEL)_$corner.lib]
  set in [open $lib_file]
  set lines [split [read -nonewline $in] \n]
  close $in
  set pin ""
  set shift 0.0
  set edited {}
  foreach line $lines {
    if {[regexp {^\s*pin\("(.*)"\)} $line -> pin]} {
      set shift 0.0
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set kind ""
      set early 0
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> kind]} {
    } elseif {[regexp {^\s*sdf_cond} $line]} {
      set early 1
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line]} {
      set check [expr {[string match hold_* $kind] || $early ? "min" : "max"}]
      set offset [expr {[dict exists $offsets $pin $check] ? [dict get $offsets $pin $check] : [dict get $largest $check]}]
      set offset [expr {$offset + $::env(VIEW_OFFSET_GUARD) + $::env(VIEW_OFFSET_SHARE) * abs($offset)}]
      set shift [expr {$early ? -$offset : $offset}]
      if {![regexp {^(setup|hold|rising_edge|falling_edge)} $kind]} { set shift 0.0 }
    } elseif {[regexp {^\s*\}} $line]} {
      set shift 0.0
    } elseif {$shift != 0.0 && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
      set line $head[join [lmap value [split $numbers ,] { format %.2f [expr {$value + $shift}] }] ,]$tail
    }
    lappend edited $line
  }
  set lib_out [open $lib_file w]
  puts $lib_out [join $edited \n]
  close $lib_out
}
close $out

# ABSTRACT
# Signal wires are dropped from the session before the abstract is written,
# because their grown shapes would cover the pins. In their place, M1, M2 and
# M4 are blocked over the die, and M3 and M5 above the strip along the pin
# edge. The tile keeps M2 and M4 out of that strip, so its only metal there
# is the pins, each of which covers its run across the strip. M6 is blocked
# between the bands, and the band blockages themselves are dropped, which
# leaves the bands open to the top's buses. The tile's router keeps the bands
# clear with the same blockages.
if {$corner eq "SS" && $::env(LEVEL) eq "prs_top"} {
  # The chip feeds the top from bumps on its M9 straps, which the abstract
  # gives as supply pins. No chip wire crosses the top, and every layer that
  # the top uses is closed over its die.
  write_abstract_lef -bloat_occupied_layers [file join $views $::env(LEVEL).lef]
} elseif {$corner eq "SS"} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set strip_top [expr {[$die yMin] + round($::env(PIN_RUN) * [$block getDefUnits])}]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} continue
    lappend bands [list [$box yMin] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
  set y [$die yMin]
  foreach band [lsort -integer -index 0 $bands] {
    lassign $band low high
    if {$low > $y} { odb::dbObstruction_create $block [$tech findLayer M6] [$die xMin] $y [$die xMax] $low }
    set y [expr {max($y, $high)}]
  }
  foreach layer {M1 M2 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  foreach layer {M3 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] $strip_top [$die xMax] [$die yMax]
  }
  # Shapes are written as drawn, since the default growth closes the gaps between the runs.
  write_abstract_lef -bloat_factor 0 [file join $views $::env(LEVEL).lef]
}
if {[llength $::constraint_misses]} {
  puts "Queries that match nothing: $::constraint_misses"
  exit 1
}
