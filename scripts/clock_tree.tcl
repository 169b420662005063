set common [file join [file dirname [info script]] .. flow common]
set ::clock_tree_built 1
source $common/open_corners.tcl
source $common/clock_report.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set facts [open $::env(FACTS) w]

# PARASITICS
# The platform prices clock wires at 51 ohm/um, where the tree runs on M5 at
# 19, so a placement estimate takes M5's values for them, as the tree stage
# does.
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} { set guided 1; break }
}
if {$::env(SPEF_SS) ne ""} {
  foreach corner {SS FF} {
    set spef $::env(SPEF_$corner)
    if {![file exists $spef]} {
      puts "ERROR: no SPEF for $corner at $spef"
      exit 1
    }
    read_spef -corner $corner $spef
  }
  set wires extracted
} elseif {$::env(STAGE) ne "7_cts" && $guided} {
  estimate_parasitics -global_routing
  set wires global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires placement
}
puts $facts "PARASITICS $wires"

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc arrival {pin corner} {
  set value [dict values [clock_arrivals [get_pins $pin] $corner]]
  if {[llength $value] != 1} {
    puts "ERROR: no clock arrival at $pin at $corner"
    exit 1
  }
  format %.3f $value
}

# CLOCK NETWORK
# Each clock is walked from its port through buffers, inverters and clock
# gates. Depth counts the cells between the port and a pin.
set network_nets [dict create]
set unloaded [dict create]
set sinks {}
foreach clock {core_clk axi_clk} {
  set port [get_full_name [get_property [get_clocks $clock] sources]]
  set queue [list [list [[$block findBTerm $port] getNet] 0 -]]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] net depth gate
    if {[dict exists $network_nets $net]} continue
    dict set network_nets $net [list $clock [expr {$gate eq "-" ? "above" : "below"}]]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} continue
      incr loads
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set level [expr {$depth + 1}]
      if {[[$inst getMaster] isBlock]} {
        set kind [expr {[string match fakeram* $master] ? "sram" : "tile"}]
        puts $facts "SINK $clock $kind $name/$pin $depth $gate"
        lappend sinks $name/$pin
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        puts $facts "CELL $clock $name $master $level gate $gate"
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} { lappend queue [list $output $level $name] }
      } elseif {[is_register $inst] && $pin eq "CLK"} {
        puts $facts "SINK $clock register $name/$pin $depth $gate"
        lappend sinks $name/$pin
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        puts $facts "CELL $clock $name $master $level [expr {$gate eq "-" ? "root" : "below"}] $gate"
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $level $gate] }
        }
      } else {
        puts $facts "OTHER $clock $name/$pin $master"
      }
    }
    if {!$loads} {
      puts $facts "UNLOADED $clock [$net getName]"
      dict set unloaded $net 1
    }
  }
}

# SPARE GATES
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] && [string match spare_* [$inst getName]]} {
    puts $facts "SPARE_GATE [$inst getName] $master"
  }
}

# INSERTION DELAY
foreach corner {SS FF} {
  foreach pin $sinks {
    puts $facts "ARRIVAL $corner $pin [arrival $pin $corner]"
  }
}
foreach pin [port_register_clock_pins] {
  puts $facts "PORT_REGISTER [get_full_name $pin]"
}

# CLOCK WIRE
# A routed segment reaches half its width past both ends, so its length is
# the box's long side less its short side. Guides are gcell boxes, and the
# same difference gives the span between the centres of their end gcells.
set routed 0
foreach net [dict keys $network_nets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
set source [expr {$routed ? "routed" : ($guided ? "guides" : "estimate")}]
set lengths [dict create]
foreach net [dict keys $network_nets] {
  lassign [dict get $network_nets $net] clock part
  if {[dict exists $unloaded $net]} continue
  if {$source eq "routed"} {
    if {[$net getWire] eq "NULL"} {
      puts "ERROR: clock net [$net getName] has no wire"
      exit 1
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [$shapes isPatch]} continue
      set dx [expr {[$shape xMax] - [$shape xMin]}]
      set dy [expr {[$shape yMax] - [$shape yMin]}]
      dict incr lengths "$clock $part [[$shape getTechLayer] getName]" [expr {max($dx, $dy) - min($dx, $dy)}]
    }
  } elseif {$source eq "guides"} {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict incr lengths "$clock $part [[$guide getLayer] getName]" \
        [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
    }
  } else {
    set box [$net getTermBBox]
    dict incr lengths "$clock $part -" [expr {[$box dx] + [$box dy]}]
  }
}
dict for {key length} $lengths {
  puts $facts [format "WIRE %s %s %.3f" $source $key [expr {$length / $dbu}]]
}

# TRUNKS AND TAPS
set trunks 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clock_trunk* $name] && ![string match clock_tap* $name]} continue
  incr trunks
  lassign [$inst getLocation] x y
  puts $facts [format "TRUNK %s %s %.3f %.3f" $name [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin $name/[[$iterm getMTerm] getName]
    foreach corner {SS FF} {
      puts $facts "TRUNK_ARRIVAL $corner $pin [arrival $pin $corner]"
    }
  }
}
if {!$trunks} { puts $facts "TRUNK none" }

# HOLD CELLS
# A hold cell is on the receive bus when its input leads back through
# buffers and other hold cells alone to a receive pin register or port.
set verdicts [dict create]
set holds 0
set receive 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr holds
  set net [input_net $inst]
  set trail {}
  while {1} {
    set verdict 0
    if {$net eq "NULL"} break
    if {[dict exists $verdicts $net]} {
      set verdict [dict get $verdicts $net]
      break
    }
    lappend trail $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT" && [string match rx_* [$port getName]]} { set verdict 1 }
      }
      break
    }
    if {[is_register $driver]} {
      set verdict [string match u_rx_ingress.pin_* [$driver getName]]
      break
    }
    if {![string match hold* [$driver getName]] && ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    set net [input_net $driver]
  }
  foreach each $trail { dict set verdicts $each $verdict }
  incr receive $verdict
}
puts $facts "HOLD total $holds"
puts $facts "HOLD receive $receive"

puts $facts "END"
close $facts
