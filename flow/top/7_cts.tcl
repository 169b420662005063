set common [file join [file dirname [info script]] .. common]
source $common/open_corners.tcl
source $common/report.tcl
source $common/clock_report.tcl
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan_check.tcl]
set block [ord::get_db_block]

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, where the tree runs on M5 at
# 19, so the tree is estimated with M5's values.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# RESET SYNCHRONIZER
# Placement left the synchronizer 248 um from rst_n behind six buffers. It is
# moved beside the pin, and the buffers in between are taken out but for the
# port buffer, so that nearly all of the reset's 941 ps bound is left to the
# outside.
set port [$block findBTerm rst_n]
set net [$port getNet]
set chain {}
while {1} {
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1} break
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} break
  lappend chain $inst
  set net [[$inst findITerm Y] getNet]
}
set synchronizer [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
if {[llength $chain] > 1} { remove_buffers {*}[lmap inst [lrange $chain 1 end] { $inst getName }] }
set pin_box [$port getBBox]
set x [expr {[$pin_box xMax] + round(2.0 * [$block getDefUnits])}]
set y [$pin_box yMin]
foreach inst [concat [lrange $chain 0 0] $synchronizer] {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}

# Timing repair would take the port buffer out again, since the pin is now
# beside its loads, and every switching port needs one.
if {[llength $chain]} { set_dont_touch [get_cells [[lindex $chain 0] getName]] }
detailed_placement
puts "Reset synchronizer moved beside rst_n, [expr {[llength $chain] - 1}] buffers removed"

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own with the tiles
# and clock them well before the bank registers. Their clock pins are taken
# off the bank clocks here and hung on the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks $pin [$pin getNet]
  $pin disconnect
}

# CLOCK TREE
# The tile clock pins are sinks that carry their own insertion delay from the
# tile's timing view, so the tree reaches them that much earlier.
set_max_transition -clock_path $::env(CLOCK_SLEW) [all_clocks]
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
  -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]

# Leaf net below a clock net whose driver is nearest to a point
proc nearest_leaf {net x y} {
  set best $net
  set best_distance inf
  set queue [list $net]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set current [lindex $queue $index]
    set registers 0
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} { set driver $inst; continue }
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDFH|DFF)} $master]} { incr registers }
      if {![regexp {^(BUF|INV)} $master]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
    if {!$registers} continue
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $current
      set best_distance $distance
    }
  }
  return $best
}

# Each SRAM clock pin loads as much as a leaf of registers, so it gets a
# leaf buffer of its own beside the leaf that is nearest to it.
set index 0
foreach {pin net} $sram_clocks {
  lassign [[$pin getInst] getLocation] x y
  set leaf [nearest_leaf $net $x $y]
  set parent $leaf
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} { set parent [[[$iterm getInst] findITerm A] getNet] }
  }
  $pin connect $parent
  insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [get_pins [[$pin getInst] getName]/clk] \
    -buffer_name sram_clock_$index -net_name sram_clock_$index
  puts "[[$pin getInst] getName] clocked beside [$leaf getName]"
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# AXI CLOCK
# The AXI tree is far smaller than the core tree. Buffers at its root bring
# the mean arrival of its registers to that of the core registers, so that
# paths between the two clocks and the port registers of both see the same
# clock.
set core_pins [all_registers -clock core_clk -edge_triggered -clock_pins]
set axi_pins [all_registers -clock axi_clk -edge_triggered -clock_pins]
set core_mean [lindex [spread [dict values [clock_arrivals $core_pins SS]]] 1]
set axi_mean [lindex [spread [dict values [clock_arrivals $axi_pins SS]]] 1]
set added 0
while {$core_mean + $::env(AXI_BALANCE_AIM) - $axi_mean > $::env(AXI_BALANCE_STEP) && $added < 40} {
  insert_buffer -buffer_cell $::env(AXI_DELAY_BUFFER) -net [get_nets -of_objects [get_ports s_axi_aclk]] \
    -buffer_name axi_clock_delay -net_name axi_clock_delay
  incr added
  estimate_parasitics -placement
  set axi_mean [lindex [spread [dict values [clock_arrivals $axi_pins SS]]] 1]
}
puts [format "AXI clock: %d delay buffers, mean arrival %.1f ps against %.1f ps for the core" $added $axi_mean $core_mean]
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
source [file join [file dirname [info script]] settings.tcl]
set_propagated_clock [all_clocks]
set_max_transition -clock_path $::env(CLOCK_SLEW) [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# CHECKPOINT
estimate_parasitics -placement
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog $::env(OUTPUT).v
set faults [stage_report 7_cts -grid -timing]
incr faults [scan_faults]
incr faults [clock_report]
if {$faults} { exit 1 }
