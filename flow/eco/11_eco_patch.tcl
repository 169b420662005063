set ::clock_tree_built 1
set common [file join [file dirname [info script]] .. common]
source $common/open_corners.tcl
source $common/report.tcl
source [file join [file dirname [info script]] .. top settings.tcl]
source $::env(CHANGES)
set block [ord::get_db_block]
if {![info exists eco_mode]} { set eco_mode full }
set metal [expr {$eco_mode eq "metal"}]

# Full name of an instance pin, for the log and the report
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# INCREMENTAL GUIDES
# The global router follows every connection made from here on, and routes
# again only the nets that they touch.
global_route -start_incremental

# SPARES
# In metal mode the new cells go on free spares, and nothing is placed.
set touched {}
set mapped [dict create]
if {$metal} {
  source [file join [file dirname [info script]] spare_map.tcl]
}

# CONNECTIONS
# Every target net is looked up before any pin moves, because a reference pin
# may itself be one that moves.
set moves {}
foreach entry $eco_connections {
  lassign $entry inst_name pin kind reference
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "no instance $inst_name in the start database" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "no pin $pin on $inst_name" }
  switch $kind {
    pin {
      lassign $reference reference_inst reference_pin
      set net [[[$block findInst $reference_inst] findITerm $reference_pin] getNet]
    }
    new { set net [dict get $eco_nets $reference] }
    default { set net [[$block findBTerm $reference] getNet] }
  }
  if {$net eq "NULL"} { error "reference $reference of $inst_name/$pin has no net" }
  lappend moves [list $iterm $net]
}

set freed {}
foreach move $moves {
  lassign $move iterm net
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend touched $old
    lappend freed $old
  }
  $iterm connect $net
  lappend touched $net
  puts "ECO: [pin_name $iterm] moves from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$net getName]"
}

# DEAD LOGIC
# A cell whose outputs no longer reach a load or a port is removed, and then
# the drivers of its inputs are looked at in turn. In metal mode it stays in
# place with its inputs, and is only listed.
proc has_loads {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}

set removed {}
set worklist $freed
while {[llength $worklist]} {
  set net [lindex $worklist 0]
  set worklist [lrange $worklist 1 end]
  if {[has_loads $net]} { continue }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set live 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [has_loads [$output getNet]]} { set live 1 }
    }
    if {$live} { continue }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend worklist [$input getNet]
        lappend touched [$input getNet]
      }
    }
    lappend removed "[$inst getName] ([[$inst getMaster] getName])"
    if {!$metal} { odb::dbInst_destroy $inst }
  }
}
set kept {}
foreach net [lsort -unique $touched] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  } else {
    lappend kept $net
  }
}
set touched $kept
puts "ECO: [llength $removed] dead cells [expr {$metal ? {left in place} : {removed}}]"
foreach line $removed { puts "  $line" }

# HOLD ON NEW PATHS
# Only the endpoints whose fan-in changed are checked, on estimated wires. A
# miss gets a delay cell in front of the pin, placed with every start cell
# locked, or in metal mode the nearest free delay spare.
estimate_parasitics -placement
set added {}
set endpoints [lmap move $moves { lindex $move 0 }]
dict for {name spare} $mapped {
  if {[string match SDF* [[$spare getMaster] getName]]} { lappend endpoints [$spare findITerm D] }
}
foreach iterm $endpoints {
  set pin [get_pins -quiet [pin_name $iterm]]
  if {$pin eq ""} { continue }
  set ends [find_timing_paths -to $pin -path_delay min -corner FF]
  if {![llength $ends]} {
    puts "ECO: [pin_name $iterm] has no hold check"
    continue
  }
  set slack [get_property [lindex $ends 0] slack]
  puts "ECO: [pin_name $iterm] hold slack [format %.1f $slack] ps at FF"
  if {$slack < $::env(HOLD_MARGIN) && $metal} {
    lappend touched {*}[spare_delay $iterm [llength $added]]
    lappend added [pin_name $iterm]
  } elseif {$slack < $::env(HOLD_MARGIN)} {
    set index [llength $added]
    insert_buffer -load_pins $pin -buffer_cell $::env(ECO_HOLD_BUFFER) \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    lappend added eco_hold_$index
  }
}

# PLACEMENT OF NEW CELLS
# Fill leaves no room, so it is taken out where cells are added and put back
# by the routing stage.
if {[llength $added] && !$metal} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} { lappend touched $net }
    }
  }
}

# GUIDES
# Wires of every touched net are taken out, and the router gives them new
# guides beside the routed nets.
set names {}
foreach net [lsort -unique $touched] {
  lappend names [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# CHECKPOINT
write_db $::env(OUTPUT).odb
set out [open $::env(OUTPUT).nets w]
puts $out [join $names \n]
close $out
set out [open $::env(OUTPUT).spares.tcl w]
puts $out "set eco_spares {"
dict for {name spare} $mapped { puts $out "  {{$name} [$spare getName] [[$spare getMaster] getName]}" }
puts $out "}"
close $out
set out [open $::env(OUTPUT).rpt w]
report_line $out Stage 11_eco_patch
report_line $out Mode $eco_mode
report_line $out "Connections moved" [llength $moves]
if {$metal} {
  report_line $out "Spares taken" [dict size $mapped]
  report_line $out "Spare pins moved" $moved_spare_pins
  report_line $out "Dead cells left in place" [llength $removed]
  report_line $out "Hold delay spares" [llength $added]
} else {
  report_line $out "Cells removed" [llength $removed]
  report_line $out "Cells added" [llength $added]
}
report_line $out "Nets to route again" [llength $names]
close $out
