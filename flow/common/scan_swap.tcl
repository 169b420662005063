set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

# DFFHQNxN becomes SDFHxN of the same threshold. Both store D and drive QN,
# so the function is kept while SE is low. SI loops back from the flop's own
# QN until the chains are stitched, so that no data pin is left untimed.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_(?:R|L|SL))$} $master_name -> drive flavor]} continue
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded { if {[string match $pattern $name]} { set skip 1 } }
  if {$skip} { lappend kept $name; continue }

  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$flavor] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}.scan_loop]
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SI] connect $output
  incr swapped
}
puts "Scan swap: $swapped flops swapped, [llength $kept] kept as plain flops"
foreach name $kept { puts "  kept $name" }
