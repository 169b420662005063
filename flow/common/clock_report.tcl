# Clock arrival at each pin, midway between early and late, at one corner
# (the only one where none is named)
proc clock_arrivals {pins {corner ""}} {
  set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
  set arrivals {}
  foreach pin $pins {
    with_output_to_variable text { report_arrival {*}$scene -digits 3 $pin }
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $arrivals
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list $low $mean $high [expr {max($mean - $low, $high - $mean)}]
}

proc is_register {inst} {
  regexp {^(SDFH|DFF)} [[$inst getMaster] getName]
}

# Clock pins of the registers that launch to an output or capture from an
# input. Cones are walked through plain logic, and scan ports are left out
# because they are held in functional timing.
proc port_register_clock_pins {} {
  set block [ord::get_db_block]
  set queue {}
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[regexp {^(scan_|test_mode|clk$|s_axi_aclk$)} [$port getName]]} continue
    lappend queue [list $net [expr {[$port getIoType] eq "INPUT" ? "forward" : "backward"}]]
  }
  set visited [dict create]
  set registers [dict create]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] net way
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] eq "CLK"} continue
      if {$way eq "forward" && ![$iterm isInputSignal]} continue
      if {$way eq "backward" && ![$iterm isOutputSignal]} continue
      if {[is_register $inst]} { dict set registers [$inst getName] $inst; continue }
      if {[$master isBlock] || [string match ICG* [$master getName]]} continue
      foreach next [$inst getITerms] {
        if {[$next getSigType] ne "SIGNAL" || [$next getNet] eq "NULL"} continue
        if {($way eq "forward" && [$next isOutputSignal]) || ($way eq "backward" && [$next isInputSignal])} {
          lappend queue [list [$next getNet] $way]
        }
      }
    }
  }
  lmap inst [dict values $registers] { get_pins "[$inst getName]/CLK" }
}

# Appends insertion delay and skew to OUTPUT.rpt
proc clock_report {} {
  set out [open $::env(OUTPUT).rpt a]
  set registers {}
  set macros {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
    if {[$master isBlock]} { lappend macros $pin } else { lappend registers $pin }
  }
  set is_register [dict create]
  foreach pin $registers { dict set is_register [get_full_name $pin] 1 }
  set ports [port_register_clock_pins]
  puts $out "Clock pins of registers            [llength $registers] ([llength $ports] on port paths)"
  foreach corner {SS FF} {
    set all [dict values [clock_arrivals $registers $corner]]
    if {![llength $all]} continue
    lassign [spread $all] low mean high
    puts $out [format "%-34s %.1f / %.1f / %.1f" "Insertion $corner min/mean/max (ps)" $low $mean $high]
    set group [dict values [clock_arrivals $ports $corner]]
    if {[llength $group]} {
      lassign [spread $group] low mean high off
      puts $out [format "%-34s %.1f / %.1f / %.1f, %.1f off the mean" "Port registers $corner (ps)" $low $mean $high $off]
    }
    foreach clock [all_clocks] {
      set pins [all_registers -clock $clock -edge_triggered -clock_pins]
      set plain [lmap pin $pins { expr {[dict exists $is_register [get_full_name $pin]] ? $pin : [continue]} }]
      set group [dict values [clock_arrivals $plain $corner]]
      if {[llength [all_clocks]] < 2 || ![llength $group]} continue
      lassign [spread $group] low mean high
      puts $out [format "%-34s %.1f / %.1f / %.1f" "[get_name $clock] registers $corner (ps)" $low $mean $high]
    }
    foreach {label pattern} {SRAM fakeram* Tile prs_tile} {
      set pins [lmap pin $macros { expr {[string match $pattern [get_property [$pin instance] ref_name]] ? $pin : [continue]} }]
      set group [dict values [clock_arrivals $pins $corner]]
      if {![llength $group]} continue
      lassign [spread $group] low mean high
      puts $out [format "%-34s %.1f / %.1f / %.1f" "$label clock pins $corner (ps)" $low $mean $high]
    }
  }
  with_output_to_variable skew { report_clock_skew -digits 1 }
  puts $out [string trimright $skew]
  close $out
  return 0
}

# Largest slew at the given clock pins
proc clock_pin_slew {pins {corner ""}} {
  set scene [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set worst 0.0
  foreach pin $pins {
    with_output_to_variable text { report_slews {*}$scene -digits 2 $pin }
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] { set worst [expr {max($worst, $value)}] }
  }
  return $worst
}
