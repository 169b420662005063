set dbu [$block getDefUnits]
set reach [expr {round($::env(ECO_SPARE_REACH) * $dbu)}]

# SPARES BY KIND
# Spares are found by their names, spare_GROUP_KINDn.
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_([a-z]+)\d+$} [$inst getName] -> group kind]} {
    dict lappend spares $kind $inst
  }
}
set used {}

proc spare_group {inst} {
  regexp {^spare_(.+)_[a-z]+\d+$} [$inst getName] -> group
  return $group
}

# A spare is free while every input that its kind uses is on its group's low
# net. A flop uses only D, since its clock and scan pins are wired.
proc is_free {inst kind} {
  if {[lsearch -exact $::used $inst] >= 0} { return 0 }
  switch $kind {
    tiehi { return [expr {[[$inst findITerm H] getNet] eq "NULL"}] }
    tielo { return 0 }
    flop { set inputs [list [$inst findITerm D]] }
    default {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
      }
    }
  }
  set low "spare_[spare_group $inst]_low"
  foreach iterm $inputs {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $low} { return 0 }
  }
  return 1
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Source of a clock net through the tree's buffers: a port or a clock gate
proc clock_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return "port [[lindex $ports 0] getName]" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[string match ICG* [[$driver getMaster] getName]]} { return "gate [string map {\\ {}} [$driver getName]]" }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc distance {point points} {
  lassign $point x y
  return [tcl::mathfunc::min {*}[lmap other $points { expr {abs($x - [lindex $other 0]) + abs($y - [lindex $other 1])} }]]
}

# Free spare of a kind with the least wire to its neighbours, the nearest
# neighbour deciding between equals, or NULL where none lies within reach of
# any neighbour
proc nearest_spare {kind neighbours {clock ""}} {
  set best NULL
  set best_cost {}
  foreach inst [expr {[dict exists $::spares $kind] ? [dict get $::spares $kind] : {}}] {
    if {![is_free $inst $kind]} continue
    if {$clock ne "" && [clock_source [[$inst findITerm CLK] getNet]] ne $clock} continue
    set point [centre $inst]
    set distances [lmap points $neighbours { distance $point $points }]
    set nearest [tcl::mathfunc::min {*}$distances]
    if {$nearest > $::reach} continue
    set cost [list [tcl::mathop::+ {*}$distances] $nearest]
    if {$best eq "NULL" || [lindex $cost 0] < [lindex $best_cost 0]
        || ([lindex $cost 0] == [lindex $best_cost 0] && $nearest < [lindex $best_cost 1])} {
      set best $inst
      set best_cost $cost
    }
  }
  return $best
}

# Spare gates and ties and their low nets are dont_touch, and the database
# refuses to move a pin of either. Both are released for the move and held
# again after it.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held_inst [$inst isDoNotTouch]
  set held_net [expr {$old ne "NULL" && [$old isDoNotTouch]}]
  $inst setDoNotTouch 0
  if {$held_net} { $old setDoNotTouch 0 }
  if {$old ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  if {$held_net} { $old setDoNotTouch 1 }
  if {$held_inst} { $inst setDoNotTouch 1 }
  return $old
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}

# NEIGHBOURS
# A start net counts with every copy of it that buffers make, since a new
# load can join whichever copy runs nearest. Each neighbour of a new cell is
# a list of points: the pins of a start net and its copies, or the spares and
# start pins already known on a new net. A spare's distance to a neighbour is
# that to its nearest point.
proc signal_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies] && $index < 64} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [lsearch -exact $copies $output] < 0} { lappend copies $output }
    }
  }
  return $copies
}

proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] { lappend points [centre [$iterm getInst]] }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [lindex [$bpin getBoxes] 0]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}

proc reference_net {name pin ref_kind reference} {
  switch $ref_kind {
    pin {
      set inst [find_inst [lindex $reference 0]]
      if {$inst eq "NULL"} { error "no instance [lindex $reference 0] in the start database, for $name/$pin" }
      return [[$inst findITerm [lindex $reference 1]] getNet]
    }
    port { return [[$::block findBTerm $reference] getNet] }
  }
  return NULL
}

set loads [dict create]
foreach entry $eco_cells {
  lassign $entry name kind cell pins
  foreach entry $pins {
    lassign $entry pin ref_kind reference
    if {$ref_kind eq "new"} { dict lappend loads $reference [list cell $name] }
  }
}
foreach entry $eco_connections {
  lassign $entry inst_name pin ref_kind reference
  if {$ref_kind eq "new"} { dict lappend loads $reference [list inst $inst_name] }
}

proc neighbours {name kind pins} {
  set found {}
  foreach entry $pins {
    lassign $entry pin ref_kind reference
    if {$kind eq "flop" && $pin eq "CLK"} continue
    if {$ref_kind in {pin port}} {
      set points {}
      foreach copy [signal_copies [reference_net $name $pin $ref_kind $reference]] { lappend points {*}[net_points $copy] }
      lappend found $points
    } elseif {$ref_kind eq "new"} {
      set points {}
      foreach load [expr {[dict exists $::loads $reference] ? [dict get $::loads $reference] : {}}] {
        lassign $load load_kind load_name
        if {$load_kind eq "inst"} {
          lappend points [centre [find_inst $load_name]]
        } elseif {$load_name ne $name && [dict exists $::mapped $load_name]} {
          lappend points [centre [dict get $::mapped $load_name]]
        }
      }
      if {[dict exists $::drivers $reference] && [dict exists $::mapped [dict get $::drivers $reference]]} {
        lappend points [centre [dict get $::mapped [dict get $::drivers $reference]]]
      }
      if {[llength $points]} { lappend found $points }
    }
  }
  return $found
}

set drivers [dict create]
foreach entry $eco_cells {
  lassign $entry name kind cell pins
  foreach entry $pins {
    lassign $entry pin ref_kind reference
    set mterm [[[ord::get_db] findMaster $cell] findMTerm $pin]
    if {$ref_kind eq "new" && [$mterm getIoType] eq "OUTPUT"} { dict set drivers $reference $name }
  }
}

# SPARE CHOICE
# The patch lists the cells from the changed pins back to their sources, so
# each cell finds the spares of its loads taken. A cell with no known
# neighbour waits for the next round.
set mapped [dict create]
set pending $eco_cells
while {[llength $pending]} {
  set left {}
  foreach entry $pending {
    lassign $entry name kind cell pins
    set found [neighbours $name $kind $pins]
    if {![llength $found]} { lappend left $entry; continue }
    set clock ""
    if {$kind eq "flop"} {
      lassign [lsearch -inline -index 0 $pins CLK] pin ref_kind reference
      set clock [expr {$ref_kind eq "port" ? "port $reference" : "gate [lindex $reference 0]"}]
    }
    set spare [nearest_spare $kind $found $clock]
    if {$spare eq "NULL"} {
      error "no free spare of kind $kind within $::env(ECO_SPARE_REACH) um of any of the [llength $found]\
        neighbours of new cell $name ($cell)[expr {$clock eq "" ? "" : ", clocked from $clock"}]"
    }
    dict set mapped $name $spare
    lappend used $spare
    set distances [lmap points $found { expr {[distance [centre $spare] $points] / double($dbu)} }]
    puts [format "ECO: new cell %s (%s) goes on %s, %s um from its %d neighbours" $name $cell [$spare getName] \
      [join [lmap value $distances { format %.1f $value }] " and "] [llength $found]]
  }
  if {[llength $left] == [llength $pending]} { error "new cells with no neighbour: [lmap entry $left { lindex $entry 0 }]" }
  set pending $left
}

# NEW NETS
# An output that is already wired keeps its net, which the new loads join.
# That is the scan chain's net behind a spare flop.
set eco_nets [dict create]
foreach entry $eco_cells {
  lassign $entry name kind cell pins
  set spare [dict get $mapped $name]
  foreach entry $pins {
    lassign $entry pin ref_kind reference
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} { error "spare [$spare getName] has no pin $pin for new cell $name" }
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $reference]
      move_pin $iterm $net
    }
    dict set eco_nets $reference $net
    lappend touched $net
  }
}

# INPUTS OF THE NEW CELLS
# An input joins the nearest copy of its start net. A constant 0 stays on the
# group's low net, and a constant 1 comes from the group's own tiehi, which is
# then taken.
set moved_spare_pins 0
foreach entry $eco_cells {
  lassign $entry name kind cell pins
  set spare [dict get $mapped $name]
  set group [spare_group $spare]
  foreach entry $pins {
    lassign $entry pin ref_kind reference
    set iterm [$spare findITerm $pin]
    if {[$iterm isOutputSignal]} continue
    if {$kind eq "flop" && $pin eq "CLK"} continue
    switch $ref_kind {
      new { set net [dict get $eco_nets $reference] }
      pin - port {
        set net NULL
        set best inf
        foreach copy [signal_copies [reference_net $name $pin $ref_kind $reference]] {
          set points [net_points $copy]
          if {[llength $points] && [distance [centre $spare] $points] < $best} {
            set net $copy
            set best [distance [centre $spare] $points]
          }
        }
      }
      const {
        if {$reference eq "0"} continue
        set tie [$block findInst spare_${group}_tiehi0]
        set net [[$tie findITerm H] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block spare_${group}_high]
          move_pin [$tie findITerm H] $net
          lappend used $tie
        }
      }
    }
    if {$net eq "NULL"} { error "reference $reference of new cell $name/$pin has no net" }
    lappend touched [move_pin $iterm $net] $net
    incr moved_spare_pins
    puts "ECO: [$spare getName]/$pin joins [$net getName]"
  }
}

# Delay spare in front of a pin that misses hold
proc spare_delay {iterm index} {
  set spare [nearest_spare delay [list [list [centre [$iterm getInst]]]]]
  if {$spare eq "NULL"} { error "no free delay spare within $::env(ECO_SPARE_REACH) um for hold at [pin_name $iterm]" }
  lappend ::used $spare
  set net [$iterm getNet]
  set held [odb::dbNet_create $::block eco_hold_net$index]
  set low [move_pin [$spare findITerm A] $net]
  move_pin [$spare findITerm Y] $held
  move_pin $iterm $held
  puts "ECO: [pin_name $iterm] takes hold delay spare [$spare getName]"
  return [list $low $net $held]
}
