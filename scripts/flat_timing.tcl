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
set wns [worst_slack -$check]
set tns [total_negative_slack -$check]
puts [format "RESULT %s %s %s wns %.1f tns %.1f wires %s" $mode $corner $check $wns $tns $::env(WIRES)]

# PATHS ACROSS THE TILE EDGE
foreach direction {input output} {
    set pins [get_pins -of_objects $tiles -filter "direction == $direction"]
    set ends [find_timing_paths -path_delay $check -through $pins -group_path_count 3 -endpoint_path_count 1 \
        -sort_by_slack]
    foreach path_end [lrange $ends 0 2] {
        puts [format "CROSSING %s %s tile_%s %.1f %s %s" $mode $corner $direction [get_property $path_end slack] \
            [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
    }
}
