set common [file join [file dirname [info script]] .. common]
source $common/platform.tcl
source $common/constraints.tcl
source $common/report.tcl

read_verilog $::env(INPUT).v
link_design $::env(LEVEL)
source $::env(PLATFORM_DIR)/setRC.tcl
read_constraints $::env(SDC_FUNC)
free_scan_enable

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc snap {value step} { expr {round(double($value) / $step) * $step} }
proc snap_up {value step} { expr {ceil(double($value) / $step - 1e-6) * $step} }

# OUTLINE
set site_width 0.054
set row_height 0.270
set tile_master [[ord::get_db] findMaster prs_tile]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set tile_pitch_y [snap_up $tile_height $row_height]
set channel [snap $::env(TILE_CHANNEL) $site_width]
set spine_height [snap $::env(SPINE_HEIGHT) $row_height]
set column_pitch [snap_up [expr {$tile_width + $channel}] $site_width]
set block_width [expr {3 * $column_pitch + $tile_width}]
set block_height [expr {2 * $tile_pitch_y + $spine_height}]
set spine_low $tile_pitch_y
set spine_high [expr {$tile_pitch_y + $spine_height}]

initialize_floorplan -die_area "0 0 $block_width $block_height" \
    -core_area "0 0 $block_width $block_height" -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# TILES
# A tile mirrored about y can't have both its M3 and its M5 pins on track,
# because the two grids have no common mirror axis. Each tile is shifted so that
# its M5 pins are on track and its M3 pins as near as they come, and what is left
# is reported. M3 pins wider than the track wire by twice that offset are still
# reached on track.
proc track_offset {inst layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        if {[[$shape getTechLayer] getName] ne $layer_name} continue
        set box [$iterm getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        return [list [expr {($centre - $origin) % $step}] $step]
    }
    return {}
}

proc align_pins {inst} {
    set upper [track_offset $inst M5]
    if {$upper eq ""} return
    lassign $upper offset step
    set lower [track_offset $inst M3]
    set best {}
    for {set k -3} {$k <= 3} {incr k} {
        set shift [expr {$k * $step - $offset}]
        set residual 0
        if {$lower ne ""} {
            lassign $lower lower_offset lower_step
            set residual [expr {($lower_offset + $shift) % $lower_step}]
            set residual [expr {min($residual, $lower_step - $residual)}]
        }
        set low [expr {[[$inst getBBox] xMin] + $shift}]
        set high [expr {[[$inst getBBox] xMax] + $shift}]
        set die [[ord::get_db_block] getDieArea]
        if {$low < [$die xMin] || $high > [$die xMax]} continue
        lappend best [list $residual [expr {abs($shift)}] $shift]
    }
    lassign [lindex [lsort -integer -index 0 [lsort -integer -index 1 $best]] 0] residual - shift
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    if {$residual} {
        puts "Tile [$inst getName] [$inst getOrient]: M3 pins [expr {$residual / double($::dbu)}] um off track"
    }
}

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "prs_tile"} continue
    if {![regexp {g_tile\\?\[(\d+)} [$inst getName] -> index]} {
        error "tile instance [$inst getName] has no g_tile index"
    }
    lappend tiles [list $index $inst]
}
if {[llength $tiles] != 8} { error "expected 8 prs_tile instances, found [llength $tiles]" }

foreach entry [lsort -integer -index 0 $tiles] {
    lassign $entry index inst
    set row [expr {$index / 4}]
    set column [expr {$index % 4}]
    set x [expr {$column * $column_pitch}]
    set west [expr {$column < 2 && $::env(MIRROR_WEST_TILES)}]
    if {$row == 0} {
        set y [expr {$block_height - $tile_height}]
        set orient [expr {$west ? "MY" : "R0"}]
    } else {
        set y 0
        set orient [expr {$west ? "R180" : "MX"}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    align_pins $inst
    $inst setPlacementStatus FIRM
}

# SRAM BANKS
# The banks share the width of the middle two tile columns, centred on the spine.
# Each bank is two pairs of SRAMs with their pin edges facing a logic column:
# match0 (MY) | logic | match1 (R0)  match2 (MY) | logic | action (R0)
set banks [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {fakeram7_256x32 fakeram_32x46}} continue
    if {![regexp {g_bank\\?\[(\d+)} [$inst getName] -> bank]} {
        error "SRAM instance [$inst getName] has no g_bank index"
    }
    dict lappend banks $bank [list $master [$inst getName]]
}
if {[dict size $banks] != 4} { error "expected 4 banks, found [dict size $banks]" }

set logic_gap $::env(BANK_LOGIC_GAP)
set back_gap $::env(BANK_BACK_GAP)
set bank_low [expr {$column_pitch}]
set bank_high [expr {2 * $column_pitch + $tile_width}]
set spine_middle [expr {($spine_low + $spine_high) / 2.0}]

# Banks are spread evenly over the two columns, or butt at the logic gap
# where the columns are too narrow for that.
set bank_width [expr {2 * $logic_gap + $back_gap}]
foreach master_name {fakeram7_256x32 fakeram7_256x32 fakeram7_256x32 fakeram_32x46} {
    set bank_width [expr {$bank_width + [um [[[ord::get_db] findMaster $master_name] getWidth]]}]
}
set bank_pitch [expr {max(($bank_high - $bank_low) / 4.0, $bank_width + $logic_gap)}]
set bank_start [expr {($bank_low + $bank_high) / 2.0 - 2.0 * $bank_pitch}]

dict for {bank members} $banks {
    set matches [lsort -index 1 [lsearch -all -inline -index 0 $members fakeram7_256x32]]
    set actions [lsearch -all -inline -index 0 $members fakeram_32x46]
    if {[llength $matches] != 3 || [llength $actions] != 1} {
        error "bank $bank holds [llength $matches] match and [llength $actions] action SRAMs"
    }
    set order [concat $matches $actions]
    set widths {}
    foreach member $order {
        set master [[ord::get_db] findMaster [lindex $member 0]]
        lappend widths [um [$master getWidth]]
    }
    set x [expr {$bank_start + ($bank + 0.5) * $bank_pitch - $bank_width / 2.0}]
    foreach member $order width $widths orient {MY R0 MY R0} gap [list $logic_gap $back_gap $logic_gap 0] {
        set master [[ord::get_db] findMaster [lindex $member 0]]
        set height [um [$master getHeight]]
        set y [snap [expr {$spine_middle - $height / 2.0}] $row_height]
        place_macro -macro_name [lindex $member 1] -location [list [snap $x $site_width] $y] -orientation $orient
        [$block findInst [lindex $member 1]] setPlacementStatus FIRM
        set x [expr {$x + $width + $gap}]
    }
}

# TILE PIN EDGES
# Rows along the spine's edges are removed over a band, so that the top's wires
# reach the dense tile pins on M3 and M5 without weaving between cells.
set band [expr {round($::env(TILE_EDGE_BAND) * $dbu)}]
set edge_low [expr {round($spine_low * $dbu)}]
set edge_high [expr {round($spine_high * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {([$box yMin] >= $edge_low && [$box yMax] <= $edge_low + $band) ||
        ([$box yMin] >= $edge_high - $band && [$box yMax] <= $edge_high)} {
        odb::dbRow_destroy $row
    }
}

# TAPS
set halo $::env(MACRO_HALO)
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# CHANNELS
# The channels between tiles carry only supply straps, so their rows and the
# taps in them are removed and no cell can be placed there.
set channels {}
for {set column 0} {$column < 3} {incr column} {
    set x1 [expr {round(($column * $column_pitch + $tile_width) * $dbu)}]
    set x2 [expr {round(($column + 1) * $column_pitch * $dbu)}]
    lappend channels [list $x1 0 $x2 [expr {round($spine_low * $dbu)}]]
    lappend channels [list $x1 [expr {round($spine_high * $dbu)}] $x2 [expr {round($block_height * $dbu)}]]
}
proc in_channel {box channels} {
    foreach channel $channels {
        lassign $channel x1 y1 x2 y2
        if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} { return 1 }
    }
    return 0
}
set removed 0
foreach row [$block getRows] {
    if {[in_channel [$row getBBox] $channels]} { odb::dbRow_destroy $row; incr removed }
}
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]] && [in_channel [$inst getBBox] $channels]} {
        odb::dbInst_destroy $inst
    }
}
puts "Removed $removed rows in the channels between tiles"

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# REPORT
set listing [open $::env(OUTPUT).macros w]
puts $listing [format "block %.3f x %.3f um, spine height %.3f um (y %.3f to %.3f)" \
    $block_width $block_height $spine_height $spine_low $spine_high]
puts $listing [format "tile %.3f x %.3f um, channel %.3f um" $tile_width $tile_height \
    [expr {$column_pitch - $tile_width}]]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $listing [format "%-40s %-16s %-5s %9.3f %9.3f %9.3f %9.3f" [$inst getName] \
        [[$inst getMaster] getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] \
        [um [$box xMax]] [um [$box yMax]]]
}
close $listing

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
if {[stage_report 2_floorplan]} { exit 1 }
