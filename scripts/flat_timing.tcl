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

# PATHS BY CLASS
# Each endpoint among the worst is put in a class by where its path starts and
# ends, and in a group by the unit that holds its endpoint. The worst path of
# each class is printed, and for each group of failing endpoints its count and
# how the worst path's time divides into cells, wires, SRAM arcs and skew.
proc tile_of {name tile_names} {
    foreach tile $tile_names {
        if {[string first "$tile/" $name] == 0} { return $tile }
    }
    return ""
}

proc is_sram {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    expr {$cell ne "" && [string match fakeram* [get_property $cell ref_name]]}
}

proc unit_of {name tile} {
    if {$tile ne ""} { set name [string range $name [expr {[string length $tile] + 1}] end] }
    foreach part [split $name "./"] {
        if {[string match u_* $part]} { return [lindex [split $part {$[}] 0] }
    }
    if {[string first / $name] < 0 && $tile eq ""} { return port }
    return own
}

# The launch is the clock-to-output arc of the starting register or SRAM,
# from its clock pin's late arrival. After it, cell arcs end on a driver pin
# and wire arcs on a load pin.
proc launch_delay {start first_arrival} {
    set cell [get_cells -quiet -of_objects $start]
    if {$cell eq ""} { return 0.0 }
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {![get_property $pin is_register_clock]} continue
        set clock_arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $clock_arrival]} { return [expr {$first_arrival * 1e12 - $clock_arrival}] }
    }
    return 0.0
}

proc path_split {path_end} {
    set cells 0.0
    set wires 0.0
    set levels 0
    set last ""
    foreach point [$path_end points] {
        set pin [$point pin]
        set arrival [$point arrival]
        if {$last eq ""} {
            set launch [launch_delay [$path_end startpoint] $arrival]
        } else {
            set delta [expr {($arrival - $last) * 1e12}]
            if {[get_property $pin direction] eq "output" && [get_cells -quiet -of_objects $pin] ne ""} {
                set cells [expr {$cells + $delta}]
                incr levels
            } else {
                set wires [expr {$wires + $delta}]
            }
        }
        set last $arrival
    }
    # Skew is the launch clock's arrival less the capture clock's, both as
    # derated and net of reconvergence credit, so it is time lost to the tree
    set skew [expr {[$path_end clk_skew] * 1e12}]
    set margin [expr {[$path_end margin] * 1e12}]
    return [format "launch %.1f cells %.1f levels %d wires %.1f skew %.1f setup %.1f" \
        $launch $cells $levels $wires $skew $margin]
}

set tile_names {}
foreach tile $tiles { lappend tile_names [get_full_name $tile] }
set worst_of {}
set groups {}
foreach path_end [find_timing_paths -path_delay $check -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
    set start [$path_end startpoint]
    set end [$path_end endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_tile [tile_of $start_name $tile_names]
    set end_tile [tile_of $end_name $tile_names]
    if {[string first / $start_name] < 0 || [string first / $end_name] < 0} {
        set class ports
    } elseif {[is_sram $end]} {
        set class into_srams
    } elseif {[is_sram $start]} {
        set class out_of_srams
    } elseif {$start_tile ne "" && $start_tile eq $end_tile} {
        set class inside_tile
    } elseif {$start_tile ne "" && $end_tile ne ""} {
        set class tile_to_tile
    } elseif {$start_tile ne ""} {
        set class tile_to_top
    } elseif {$end_tile ne ""} {
        set class top_to_tile
    } else {
        set class top
    }
    set slack [expr {[get_property $path_end slack]}]
    if {![dict exists $worst_of $class]} {
        dict set worst_of $class 1
        puts [format "CLASS %s %s %s %.1f %s %s" $mode $corner $class $slack $start_name $end_name]
    }
    if {$check ne "max"} continue
    set group "$class/[unit_of $end_name $end_tile]"
    if {![dict exists $groups $group]} {
        dict set groups $group 0
        set split($group) [format "%.1f %s %s %s" $slack [path_split $path_end] $start_name $end_name]
    }
    if {$slack < 0} { dict incr groups $group }
}

# Each group of endpoints among the worst, with its failing count
dict for {group count} $groups {
    puts [format "GROUP %s %s %s %d %s" $mode $corner $group $count $split($group)]
}

# SCAN ENABLE
# In shift mode scan_en is timed as data. Its worst path into the SE pins of the
# scan flops and of the clock gates, in the top and in the tiles, with the
# number of those pins that a timed path reaches. Spare cells' SE pins are tied
# off and counted apart.
proc is_tied {pin} {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set cell [get_cells -quiet -of_objects $driver]
        if {$cell ne "" && [string match TIE* [get_property $cell ref_name]]} { return 1 }
    }
    return 0
}

if {$mode eq "shift"} {
    set scan_enable [get_ports scan_en]
    foreach {kind pattern} {flops SDF* gates ICG*} {
        set targets [dict create top {} tiles {}]
        set tied [dict create top 0 tiles 0]
        foreach cell [get_cells -hierarchical -filter "ref_name =~ $pattern"] {
            set side [expr {[tile_of [get_full_name $cell] $tile_names] eq "" ? "top" : "tiles"}]
            set pin [get_pins -of_objects $cell -filter "name == SE"]
            if {[is_tied $pin]} {
                dict incr tied $side
            } else {
                dict lappend targets $side $pin
            }
        }
        dict for {side pins} $targets {
            set ends [find_timing_paths -path_delay $check -from $scan_enable -to $pins -group_path_count [llength $pins] \
                -endpoint_path_count 1 -sort_by_slack]
            set counts [format "%d %d %d" [llength $pins] [dict get $tied $side] [llength $ends]]
            if {[llength $ends] == 0} {
                puts [format "SCANEN %s %s %s %s %s none" $mode $corner $kind $side $counts]
                continue
            }
            set worst [lindex $ends 0]
            puts [format "SCANEN %s %s %s %s %s %.1f %s" $mode $corner $kind $side $counts \
                [get_property $worst slack] [get_full_name [$worst endpoint]]]
        }
    }
}

# TILE INPUT SHARES
# The top's side of each tile input: the arrival at the first cell inside
# the tile less the mean clock arrival at that tile's registers. For the
# results and for the other data inputs it is given on the worst path through
# them, and as the largest over their 400 worst paths. The tile's constraints
# budget it as a share of the period.
if {$check eq "max" && $mode eq "func"} {
    foreach tile $tiles {
        set name [get_full_name $tile]
        set pattern [string map {[ \\[ ] \\]} $name]
        set sum 0.0
        set count 0
        foreach pin [get_pins -quiet $pattern/*/CLK] {
            if {![get_property $pin is_register_clock]} continue
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival]} continue
            set sum [expr {$sum + $arrival}]
            incr count
        }
        set mean [expr {$sum / $count}]
        foreach {kind pins} [list results [get_pins $pattern/res_*] \
                                 inputs [get_pins $pattern/* -filter "direction == input && name != clk && name !~ res_* && name !~ scan_*"]] {
            set binding ""
            set largest ""
            foreach path_end [find_timing_paths -path_delay max -through $pins -group_path_count 400 \
                    -endpoint_path_count 1 -sort_by_slack] {
                foreach point [$path_end points] {
                    if {[string first "$name/" [get_full_name [$point pin]]] != 0} continue
                    set share [expr {[$point arrival] * 1e12 - $mean}]
                    if {$binding eq ""} { set binding [list $share [expr {[$path_end slack] * 1e12}]] }
                    if {$largest eq "" || $share > $largest} { set largest $share }
                    break
                }
            }
            if {$binding eq ""} continue
            puts [format "SHARE %s %s %s %s mean_clock %.1f worst_path_share %.1f slack %.1f largest_share %.1f" \
                $mode $corner $name $kind $mean {*}$binding $largest]
        }
    }
}

# CLOCK PATHS OF THE WORST ENDPOINTS
# The clock paths come from OpenSTA's path objects. The data path's pins run
# back through the launching clock pin to the clock port, and the path end
# holds the capture clock path. Each pin's arrival is that of the clock's own
# path at the pin, read with the derates and again without them.
proc clock_arrivals {pins min_max clock} {
    set edge rise
    set arrivals {}
    foreach pin $pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && [get_property $pin direction] eq "output" \
                && [get_property [get_lib_cells -of_objects $cell] is_inverter]} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        # The clock's own path at the pin is told from data paths by its tag
        set found {}
        set iterator [[lindex [$pin vertices] 0] path_iterator $edge $min_max]
        while {[$iterator has_next]} {
            set path [$iterator next]
            if {[string match "* $clock ? (clock *" [$path tag]]} { lappend found [expr {[$path arrival] * 1e12}] }
        }
        $iterator finish
        if {[llength $found] != 1} { error "[llength $found] $min_max paths of $clock at [get_full_name $pin]" }
        lappend arrivals [lindex $found 0]
    }
    return $arrivals
}

proc unshared_part {pins common_tile tile_names} {
    set cells 0
    set gates 0
    set tile -
    foreach pin $pins {
        set pin_tile [tile_of [get_full_name $pin] $tile_names]
        if {$tile eq "-" && $pin_tile ne "" && $pin_tile ne $common_tile} { set tile $pin_tile }
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || [get_property $pin direction] ne "output"} continue
        incr cells
        if {[get_property [get_lib_cells -of_objects $cell] is_clock_gate]} { incr gates }
    }
    return [list $cells $gates $tile]
}

if {$mode eq "func"} {
    if {$check eq "max"} {
        set kind setup
        set launch_min_max max
        set capture_min_max min
    } else {
        set kind hold
        set launch_min_max min
        set capture_min_max max
    }
    # Ten worst endpoints
    set paths {}
    foreach path_end [lrange [find_timing_paths -path_delay $check -group_path_count 10 -endpoint_path_count 1 \
            -sort_by_slack] 0 9] {
        set start [$path_end startpoint]
        set data_pins [lreverse [[$path_end path] pins]]
        set launch_pins [lrange $data_pins 0 [expr {[lsearch -exact $data_pins $start] - 1}]]
        set capture_path [$path_end target_clk_path]
        set capture_pins {}
        if {$capture_path ne "NULL" && $capture_path ne ""} { set capture_pins [lreverse [$capture_path pins]] }

        # Last shared pin
        set shared 0
        while {$shared < [llength $launch_pins] && $shared < [llength $capture_pins]
               && [lindex $launch_pins $shared] eq [lindex $capture_pins $shared]} { incr shared }
        set common [expr {$shared - 1}]

        set launch_clock [expr {[llength $launch_pins] ? [get_name [$path_end source_clk]] : ""}]
        set capture_clock [expr {[llength $capture_pins] ? [get_name [$path_end target_clk]] : ""}]
        set launch_arrivals [clock_arrivals $launch_pins $launch_min_max $launch_clock]
        set capture_arrivals [clock_arrivals $capture_pins $capture_min_max $capture_clock]
        if {[llength $capture_pins] && abs([lindex $capture_arrivals end] - [$capture_path arrival] * 1e12) > 0.05} {
            error "capture clock arrival at [get_full_name [lindex $capture_pins end]] differs from its path's"
        }
        lappend paths [dict create slack [expr {[$path_end slack] * 1e12}] crpr [expr {abs([$path_end check_crpr]) * 1e12}] \
            start [get_full_name $start] end [get_full_name [$path_end endpoint]] common $common \
            launch_pins $launch_pins capture_pins $capture_pins launch_clock $launch_clock capture_clock $capture_clock \
            launch_arrivals $launch_arrivals capture_arrivals $capture_arrivals]
    }

    # Nominal arrivals
    # The path ends above are invalid once the derates change, so everything
    # that they give is taken first. This must stay the last section.
    unset_timing_derate
    set clocks [expr {$::env(CLOCK_TREE_BUILT) ? "propagated" : "ideal"}]
    puts [format "CLOCKPATHS %s %s %s %d %s" $mode $corner $kind [llength $paths] $clocks]
    foreach path $paths {
        dict with path {}
        set launch_nominal [clock_arrivals $launch_pins $launch_min_max $launch_clock]
        set capture_nominal [clock_arrivals $capture_pins $capture_min_max $capture_clock]
        set delays {}
        set costs {}
        foreach pins [list $launch_pins $capture_pins] derated [list $launch_arrivals $capture_arrivals] \
                nominal [list $launch_nominal $capture_nominal] min_max [list $launch_min_max $capture_min_max] {
            if {[llength $pins] == 0} {
                lappend delays 0.0
                lappend costs 0.0
                continue
            }
            set from [expr {$common < 0 ? 0.0 : [lindex $derated $common]}]
            set from_nominal [expr {$common < 0 ? 0.0 : [lindex $nominal $common]}]
            set delay [expr {[lindex $derated end] - $from}]
            set delay_nominal [expr {[lindex $nominal end] - $from_nominal}]
            lappend delays $delay
            lappend costs [expr {$min_max eq "max" ? $delay - $delay_nominal : $delay_nominal - $delay}]
        }
        if {$common < 0} {
            set common_name none
            set common_tile ""
            set common_arrival -
        } else {
            set common_name [get_full_name [lindex $launch_pins $common]]
            set common_tile [tile_of $common_name $tile_names]
            # Launch side, so late at SS and early at FF
            set common_arrival [format %.1f [lindex $launch_nominal $common]]
        }
        set launch_part [unshared_part [lrange $launch_pins [expr {$common + 1}] end] $common_tile $tile_names]
        set capture_part [unshared_part [lrange $capture_pins [expr {$common + 1}] end] $common_tile $tile_names]
        puts [format "CLOCKPATH %s %s %s slack %.1f start %s end %s common %s common_nominal %s\
                launch_delay %.1f capture_delay %.1f launch_derate %.1f capture_derate %.1f crpr %.1f\
                launch_cells %d capture_cells %d launch_gates %d capture_gates %d launch_tile %s capture_tile %s" \
            $mode $corner $kind $slack $start $end $common_name $common_arrival {*}$delays {*}$costs $crpr \
            [lindex $launch_part 0] [lindex $capture_part 0] [lindex $launch_part 1] [lindex $capture_part 1] \
            [lindex $launch_part 2] [lindex $capture_part 2]]
    }
}
