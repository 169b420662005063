set corner $::env(CORNER)
set mode $::env(MODE)
set_thread_count $::env(THREADS)

# LIBRARIES
# No LEF is read, so the design links from Liberty alone. The tile's timing
# views are not read either, so prs_tile links to its netlist.
foreach lib [concat $::env(LIBS_$corner) $::env(SRAM_LIBS)] { read_liberty $lib }

# NETLISTS
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier prs_top
set tiles [get_cells -filter "ref_name == prs_tile" *]
puts "tile instances: [llength $tiles]"

# PARASITICS
# The tile's SPEF is read once for each of its copies
read_spef $::env(TOP_SPEF)
foreach tile $tiles { read_spef -path [get_full_name $tile] $::env(TILE_SPEF) }

# CONSTRAINTS
# A built clock tree is timed as propagated, as at sign-off
if {$::env(CLOCK_TREE_BUILT)} { set ::clock_tree_built 1 }
read_sdc $::env(SDC)
if {$::env(CLOCK_TREE_BUILT)} { set_propagated_clock [all_clocks] }

# RESULTS
set check [expr {$corner eq "FF" ? "min" : "max"}]
set wns [sta::worst_slack_cmd $check]
set tns [sta::total_negative_slack_cmd $check]
puts [format "RESULT %s %s %s wns %.1f tns %.1f wires %s" $mode $corner $check \
    [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] $::env(WIRES)]

# PATHS ACROSS THE TILE EDGE
# Start and end are classed by instance name, inside a tile or in the top
proc level_of {pin} {
    return [expr {[regexp {^g_tile\[\d+\]\.u_tile/} [get_full_name $pin]] ? "tile" : "top"}]
}
set ends [find_timing_paths -path_delay $check -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
set crossing [dict create]
foreach path_end $ends {
    set direction "[level_of [$path_end startpoint]]-[level_of [$path_end endpoint]]"
    if {$direction eq "top-top" || $direction eq "tile-tile"
        && [lindex [split [get_full_name [$path_end startpoint]] /] 0] eq [lindex [split [get_full_name [$path_end endpoint]] /] 0]} continue
    dict lappend crossing $direction $path_end
}
foreach direction [lsort [dict keys $crossing]] {
    set paths [dict get $crossing $direction]
    puts "[llength $paths] of the [llength $ends] worst endpoints are reached $direction"
    foreach path_end [lrange $paths 0 2] {
        puts [format "CROSSING %s %s %s %.1f %s %s" $mode $corner $direction [sta::time_sta_ui [$path_end slack]] \
            [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
    }
}
