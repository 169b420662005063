# Counts scan flops left off a chain and scan outputs that are not driven by
# the last flop of a top chain (8 to 11) or by the last tile (0 to 7)
proc scan_faults {} {
    set block [ord::get_db_block]
    set faults {}
    set loose 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set serial [[$inst findITerm SI] getNet]
        if {$serial eq "NULL" || $serial eq [[$inst findITerm QN] getNet]} { incr loose }
    }
    if {$loose} { lappend faults "$loose scan flops are not stitched" }
    for {set chain 0} {$chain < 12} {incr chain} {
        set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set driver ""
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                while {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    set upstream [[$inst findITerm A] getNet]
                    set inst ""
                    foreach source [$upstream getITerms] {
                        if {[$source isOutputSignal]} { set inst [$source getInst] }
                    }
                    if {$inst eq ""} break
                }
                if {$inst ne ""} { set driver [[$inst getMaster] getName] }
            }
        }
        set expected [expr {$chain < 8 ? "prs_tile" : "SDFH*"}]
        if {![string match $expected $driver]} { lappend faults "scan_out\[$chain\] is driven by '$driver'" }
    }
    set out [open $::env(OUTPUT).rpt a]
    puts $out [format "%-34s %s" "Top scan faults" [llength $faults]]
    foreach fault $faults { puts $out "  $fault"; puts "FAULT: $fault" }
    close $out
    return [llength $faults]
}
