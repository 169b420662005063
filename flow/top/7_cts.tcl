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

# CLOCK TREE
# The tile clock pins are sinks that carry their own insertion delay from the
# tile's timing view, so the tree reaches them that much earlier.
set_max_transition -clock_path $::env(CLOCK_SLEW) [all_clocks]
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
  -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]

# RECEIVE PIN REGISTERS
# The receive bus has no hold time of its own, and its budget counts from the
# register nearest the mean clock arrival, so the derate on the paths that the
# pin registers do not share with that register costs a hold delay on each of
# their 1,032 bits. The pin gate's clock is taken from one buffer higher in the
# tree at a time, while its registers lead the mean by no more than PIN_LEAD ps
# at SS and the core clock's port registers stay within PORT_SPREAD ps of their
# own mean, short of the 44 ps that sign-off allows.
proc port_spread {pins} {
  set arrivals [dict values [clock_arrivals $pins SS]]
  lassign [spread $arrivals] low mean high
  expr {max($mean - $low, $high - $mean)}
}
set all_pins [all_registers -clock core_clk -edge_triggered -clock_pins]
set core_names [dict create]
foreach pin $all_pins { dict set core_names [get_full_name $pin] 1 }
set port_pins [lmap pin [port_register_clock_pins] { expr {[dict exists $core_names [get_full_name $pin]] ? $pin : [continue]} }]
set pin_pins [get_pins {u_rx_ingress.pin_data*/CLK u_rx_ingress.pin_sop*/CLK u_rx_ingress.pin_eop*/CLK}]
set pin_clock [[$block findInst u_rx_ingress.u_pin_gate.u_icg] findITerm CLK]
estimate_parasitics -placement
set all_mean [lindex [spread [dict values [clock_arrivals $all_pins SS]]] 1]
set pin_mean [lindex [spread [dict values [clock_arrivals $pin_pins SS]]] 1]
puts [format "Pin registers: mean arrival %.1f ps against %.1f ps for all registers" $pin_mean $all_mean]
while {1} {
  set net [$pin_clock getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
  set above [[$driver findITerm A] getNet]
  $pin_clock connect $above
  estimate_parasitics -placement
  set moved [lindex [spread [dict values [clock_arrivals $pin_pins SS]]] 1]
  set ports [port_spread $port_pins]
  if {$moved < $all_mean - $::env(PIN_LEAD) || $ports > $::env(PORT_SPREAD)} {
    $pin_clock connect $net
    estimate_parasitics -placement
    break
  }
  set pin_mean $moved
  puts [format "Pin gate clocked from [$above getName], mean arrival %.1f ps, port registers within %.1f ps" $pin_mean $ports]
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
