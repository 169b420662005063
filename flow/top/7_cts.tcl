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

# CLOCK TRUNK
# The clock runs from the west pin to the middle of the spine and from there
# as a balanced tree to one node per tile column, on M6 and M7 at double width
# and spacing. Each column node drives a tile tap, whose net reaches the north
# and south tiles' clock pins at equal wire, and a register tap for the top's
# own registers and gates in that column's part of the spine.
set dbu [$block getDefUnits]
proc microns {value} { expr {round($value * [[ord::get_db_block] getDefUnits])} }
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [microns $x] [microns $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [expr {[$port_box xMax] / double($dbu)}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set clock_loads [lmap iterm [$clock_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]

# Tile clock pins by column
set columns [dict create]
set pin_ys {}
foreach iterm $clock_loads {
  if {![[[$iterm getInst] getMaster] isBlock]} continue
  lassign [pin_location $iterm] x y
  dict lappend columns [format %.3f $x] $iterm
  lappend pin_ys $y
}
set column_xs [lsort -real [dict keys $columns]]
set spine_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2.0}]

proc node_x {xs} {
  if {[llength $xs] == 1} { return [lindex $xs 0] }
  set half [expr {[llength $xs] / 2}]
  expr {([node_x [lrange $xs 0 $half-1]] + [node_x [lrange $xs $half end]]) / 2.0}
}

# Root and feeder
set trunk_nets {}
set net [clock_buffer clock_trunk_root $::env(TRUNK_BUFFER) [expr {$port_x + 1.0}] $port_y $clock_net]
lappend trunk_nets $net
set centre_x [node_x $column_xs]
set feed_length [expr {$centre_x - $port_x}]
set segments [expr {int(ceil($feed_length / $::env(TRUNK_SPAN)))}]
for {set index 1} {$index < $segments} {incr index} {
  set x [expr {$port_x + $feed_length * $index / $segments}]
  set y [expr {$port_y + ($spine_y - $port_y) * $index / $segments}]
  set net [clock_buffer clock_trunk_feed$index $::env(TRUNK_BUFFER) $x $y $net]
  lappend trunk_nets $net
}

# Balanced tree over the columns
set register_taps [dict create]
proc branch {xs net level} {
  global spine_y columns column_xs register_taps trunk_nets
  if {[llength $xs] == 1} {
    set x [lindex $xs 0]
    set column [lsearch $column_xs $x]
    set tile_net [clock_buffer clock_tap_tile$column $::env(TAP_BUFFER) $x $spine_y $net]
    foreach pin [dict get $columns $x] { $pin connect $tile_net }
    lappend trunk_nets $tile_net
    set register_net [clock_buffer clock_tap_register$column $::env(TAP_BUFFER) $x $spine_y $net]
    dict set register_taps $column [list $x $register_net]
    return
  }
  set x [node_x $xs]
  set out [clock_buffer clock_trunk_node${level}_[llength [dict keys $register_taps]] $::env(TRUNK_BUFFER) $x $spine_y $net]
  lappend trunk_nets $out
  set half [expr {[llength $xs] / 2}]
  branch [lrange $xs 0 $half-1] $out [expr {$level + 1}]
  branch [lrange $xs $half end] $out [expr {$level + 1}]
}
branch $column_xs $net 0

# Clock gates beside their registers
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set points [lmap iterm [$gated getITerms] { expr {[$iterm isInputSignal] ? [pin_location $iterm] : [continue]} }]
  if {![llength $points]} continue
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  $inst setLocation [microns $x] [microns $y]
}

# Gates and free registers to the register tap of their column
proc nearest_column {x} {
  set nearest 0
  foreach column_x $::column_xs {
    if {abs($x - $column_x) < abs($x - [lindex $::column_xs $nearest])} { set nearest [lsearch $::column_xs $column_x] }
  }
  return $nearest
}
foreach iterm $clock_loads {
  if {[$iterm getNet] ne $clock_net} continue
  set column [nearest_column [lindex [pin_location $iterm] 0]]
  $iterm connect [lindex [dict get $register_taps $column] 1]
}
global_connect
detailed_placement

# Trunk wires and cells
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_net_routing -layers M6-M7 [get_nets [$net getName]]
}
set_dont_touch [get_cells clock_t*]
set_dont_touch [get_nets [lmap net $trunk_nets { $net getName }]]

# TREES BELOW THE TAPS
# Trees are built from the register taps down, through the gates, and
# balanced there. The trunk and the tile taps stay as built.
set_max_transition -clock_path $::env(CLOCK_SLEW) [all_clocks]
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REGISTER BRANCH DELAY
# The tiles' registers sit TILE_INSERTION ps after their clock pins at SS, and
# the top's registers lead them by TILE_LEAD ps, because the deep paths run
# into the tiles. Each register tap gets delay buffers ahead of it until its
# column's registers are within half a step of that target.
proc mean_arrival {pins} { lindex [spread [dict values [clock_arrivals $pins SS]]] 1 }
set tile_pins [lmap iterm [concat {*}[dict values $columns]] { get_pins "[[$iterm getInst] getName]/clk" }]
set target [expr {[mean_arrival $tile_pins] + $::env(TILE_INSERTION) - $::env(TILE_LEAD)}]
set register_pins [all_registers -clock core_clk -edge_triggered -clock_pins]
unset_dont_touch [get_cells clock_t*]
unset_dont_touch [get_nets [lmap net $trunk_nets { $net getName }]]
dict for {column tap} $register_taps {
  lassign $tap tap_x tap_net
  set pins {}
  foreach pin $register_pins {
    set inst [$block findInst [get_full_name [$pin instance]]]
    set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
    if {[nearest_column $x] == $column} { lappend pins $pin }
  }
  set tap_input [get_pins clock_tap_register$column/A]
  set delays 0
  set arrival [mean_arrival $pins]
  while {$target - $arrival > 0.5 * $::env(DELAY_STEP) && $delays < 12} {
    insert_buffer -buffer_cell $::env(DELAY_BUFFER) -load_pins $tap_input -location [list [expr {$tap_x - 2.0}] $spine_y] \
      -buffer_name clock_tap_delay$column -net_name clock_tap_delay$column
    incr delays
    estimate_parasitics -placement
    set arrival [mean_arrival $pins]
  }

  # The tap's size trims what is left to well under a step
  set tap_inst [$block findInst clock_tap_register$column]
  set best [list [expr {abs($target - $arrival)}] [[$tap_inst getMaster] getName]]
  foreach master $::env(TAP_TRIM_BUFFERS) {
    $tap_inst swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set error [expr {abs($target - [mean_arrival $pins])}]
    if {$error < [lindex $best 0]} { set best [list $error $master] }
  }
  $tap_inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  estimate_parasitics -placement
  set arrival [mean_arrival $pins]
  puts [format "Register tap %d: %d delay buffers, %s, registers at %.1f ps against %.1f ps" $column \
    $delays [lindex $best 1] $arrival $target]
}

# RECEIVE PIN REGISTERS
# The receive bus has no hold time of its own, and its budget counts from the
# register nearest the mean clock arrival. The pin gate therefore has a tap of
# its own beside the west tile tap, on the same node. Its size, and delay
# buffers ahead of it if no size will do, are chosen for the earliest pin
# registers that lead the mean of all registers by at most PIN_LEAD ps at SS
# while the core clock's port registers stay within PORT_SPREAD ps of their
# own mean.
proc port_spread {pins} {
  lassign [spread [dict values [clock_arrivals $pins SS]]] low mean high
  expr {max($mean - $low, $high - $mean)}
}
set core_names [dict create]
foreach pin $register_pins { dict set core_names [get_full_name $pin] 1 }
set port_pins [lmap pin [port_register_clock_pins] { expr {[dict exists $core_names [get_full_name $pin]] ? $pin : [continue]} }]
set pin_pins [get_pins {u_rx_ingress.pin_data*/CLK u_rx_ingress.pin_sop*/CLK u_rx_ingress.pin_eop*/CLK}]
set pin_gate [$block findInst u_rx_ingress.u_pin_gate.u_icg]
set all_mean [mean_arrival $register_pins]
set west_node [[[$block findInst clock_tap_tile0] findITerm A] getNet]
lassign [[$block findInst clock_tap_tile0] getLocation] receive_x receive_y
set receive_x [expr {$receive_x / double($dbu)}]
set receive_y [expr {$receive_y / double($dbu)}]
set receive_net [clock_buffer clock_tap_receive $::env(TAP_BUFFER) $receive_x $receive_y $west_node]
set home [[$pin_gate findITerm CLK] getNet]
[$pin_gate findITerm CLK] connect $receive_net
estimate_parasitics -placement
set receive_input [get_pins clock_tap_receive/A]
set receive_tap [$block findInst clock_tap_receive]
set best ""
while {1} {
  foreach master $::env(RECEIVE_BUFFERS) {
    $receive_tap swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set arrival [mean_arrival $pin_pins]
    if {$arrival < $all_mean - $::env(PIN_LEAD) || [port_spread $port_pins] > $::env(PORT_SPREAD)} continue
    if {$best eq "" || $arrival < [lindex $best 0]} { set best [list $arrival $master] }
  }
  if {$best ne "" || [llength [get_cells -quiet clock_receive_delay*]] >= 12} break
  insert_buffer -buffer_cell $::env(DELAY_BUFFER) -load_pins $receive_input -location [list $receive_x $receive_y] \
    -buffer_name clock_receive_delay -net_name clock_receive_delay
}
$receive_tap swapMaster [[ord::get_db] findMaster [lindex $best 1]]
global_connect
estimate_parasitics -placement

# The tree's branch that fed the pin gate alone is left without a load
proc remove_unloaded {net} {
  while {$net ne "NULL" && ![llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $above
  }
}
remove_unloaded $home
puts [format "Receive tap: %d delay buffers, pin registers at %.1f ps against %.1f ps, port registers within %.1f ps" \
  [llength [get_cells -quiet clock_receive_delay*]] [mean_arrival $pin_pins] $all_mean [port_spread $port_pins]]
set_dont_touch [get_cells {clock_t* clock_receive*}]
set_dont_touch [get_nets [lmap net $trunk_nets { $net getName }]]
detailed_placement
estimate_parasitics -placement

# TAP LATENCIES
foreach inst [$block getInsts] {
  if {![string match clock_t* [$inst getName]] && ![string match clock_r* [$inst getName]]} continue
  set pin [get_pins [$inst getName]/Y]
  puts [format "Tap %s %s at %.1f ps SS, %.1f ps FF" [$inst getName] [[$inst getMaster] getName] \
    [dict values [clock_arrivals $pin SS]] [dict values [clock_arrivals $pin FF]]]
}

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
free_scan_enable
source [file join [file dirname [info script]] settings.tcl]
set_propagated_clock [all_clocks]
set_max_transition -clock_path $::env(CLOCK_SLEW) [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
tighten_ports_for_flat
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
