set block [ord::get_db_block]
set chains [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 8}]

set flops {}
set spares {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[string match spare_* [$inst getName]]} { lappend spares $entry } else { lappend flops $entry }
}
set flops [lsort -integer -index 1 $flops]
set spares [lsort -integer -index 1 $spares]
set count [llength $flops]
set spare_count [llength $spares]
if {$count < $chains} { error "$count scan flops for $chains chains" }

proc scan_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# One vertical strip of equal flop count per chain. Each chain runs north
# along the west half of its strip and back south along the east half, so it
# starts and ends near the pin edge. SDFH drives only QN, so chains invert.
# Spare flops close the chains, from north to south, so that no functional
# flop takes its scan input from one. A spare holds its value in functional
# mode and has no twin in the RTL, and equivalence can't decide a compared
# register that it feeds.
set listing [open $::env(OUTPUT).chains w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set half [expr {[llength $strip] / 2}]
  set tail [lrange $spares [expr {$chain * $spare_count / $chains}] [expr {($chain + 1) * $spare_count / $chains - 1}]]
  set order [concat [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
                    [lsort -integer -decreasing -index 2 [lrange $strip $half end]] \
                    [lsort -integer -decreasing -index 2 $tail]]

  # Chain input
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }

  set position 0
  foreach entry $order {
    set flop [lindex $entry 0]
    set serial [$flop findITerm SI]
    $serial disconnect
    $serial connect $previous
    set previous [scan_net $block [$flop findITerm QN] "[$flop getName].scan_out"]
    puts $listing "$chain\t$position\t[$flop getName]"
    incr position
  }

  # Chain output, in place of the tie cell that held it low
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} { odb::dbNet_destroy $tied }
  }
  $scan_out connect $previous
  puts "Scan chain $chain: $position flops"
}
close $listing
