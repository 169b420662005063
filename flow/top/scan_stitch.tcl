set block [ord::get_db_block]

# Port that a clock pin is fed from, through clock gates, buffers and inverters
proc clock_source {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return "" }
        set iterm ""
        foreach pin {CLK A} {
            set found [$driver findITerm $pin]
            if {$found ne "NULL"} { set iterm $found; break }
        }
        if {$iterm eq ""} { return "" }
    }
    return ""
}

proc scan_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# FLOPS BY CLOCK
set domains [dict create clk {} s_axi_aclk {}]
set spares [dict create clk {} s_axi_aclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $domains $source]} { error "scan flop [$inst getName] is clocked from '$source'" }
    set box [$inst getBBox]
    set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[string match spare_* [$inst getName]]} {
        dict lappend spares $source $entry
    } else {
        dict lappend domains $source $entry
    }
}

# CHAINS
# Chains 0 to 7 pass through the tiles in the RTL. The top's own flops take
# chains 8 to 10 for core_clk and 11 for axi_clk. Each chain holds one
# horizontal band of flops, runs west along its upper half and back east along
# its lower half, so it starts and ends near the scan pins on the east edge.
# Spare flops close the chains of their clock, from west to east, so that no
# functional flop takes its scan input from one (equivalence can't decide a
# compared register fed by a spare, which holds its value in function).
set plan [list clk {8 9 10} s_axi_aclk {11}]
set listing [open $::env(OUTPUT).chains w]
foreach {source chains} $plan {
    set flops [lsort -integer -index 2 [dict get $domains $source]]
    set count [llength $flops]
    set tails [lsort -integer -index 2 [dict get $spares $source]]
    set spare_count [llength $tails]
    set bands [llength $chains]
    if {$count < $bands} { error "$count scan flops on $source for $bands chains" }
    foreach chain $chains band [lsort -integer -decreasing [lmap chain $chains {expr {$chain - [lindex $chains 0]}}]] {
        set strip [lrange $flops [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]]
        set half [expr {[llength $strip] / 2}]
        set tail [lrange $tails [expr {$band * $spare_count / $bands}] [expr {($band + 1) * $spare_count / $bands - 1}]]
        set order [concat [lsort -integer -decreasing -index 1 [lrange $strip $half end]] \
                          [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
                          [lsort -integer -index 1 $tail]]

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
                if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                }
            }
            if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} { odb::dbNet_destroy $tied }
        }
        $scan_out connect $previous
        puts "Scan chain $chain ($source): $position flops"
    }
}
close $listing
