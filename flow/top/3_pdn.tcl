set common [file join [file dirname [info script]] .. common]
source $common/open.tcl
source $common/report.tcl
set block [ord::get_db_block]

# SUPPLY NETS
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP STRAPS
# Each rail has an M9 and an M8 strap under every column and row of its bumps.
source [file join [file dirname [info script]] bumps.tcl]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bump_pitch $::env(BUMP_PITCH)
set bump_strap $::env(BUMP_STRAP_WIDTH)
set bump_spacing [expr {$bump_pitch / 2.0 - $bump_strap}]
set origin_x [bump_origin [expr {[$die dx] / double($dbu)}] $bump_pitch]
set origin_y [bump_origin [expr {[$die dy] / double($dbu)}] $bump_pitch]

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
set m9_width $::env(BUMP_M9_WIDTH)
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $bump_pitch \
    -spacing [expr {$bump_pitch / 2.0 - $m9_width}] -offset $origin_x -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $bump_strap -pitch $bump_pitch \
    -spacing $bump_spacing -offset $origin_y -starts_with POWER

# M9 is limited to 2 um, so each bump column gets a group of three straps of
# its rail, one eighth of a pitch apart, which all lie under the bump's pad.
set eighth [expr {$bump_pitch / 8.0}]
foreach {net place} {VDD -1 VDD 1 VSS 3 VSS 5} {
    set offset [expr {$origin_x + $place * $eighth}]
    if {$offset < $m9_width} {
        set offset [expr {$offset + $bump_pitch}]
    }
    add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $bump_pitch -nets $net -offset $offset
}

# BANK STRAPS
# The SRAM banks draw their current from the middle of the spine, so M9 over the
# bank columns and M8 over the SRAM row get straps between the bump straps.
set sram_low 1e9
set sram_high -1e9
set sram_bottom 1e9
set sram_top -1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {fakeram7_256x32 fakeram_32x46}} continue
    set box [$inst getBBox]
    set sram_low [expr {min($sram_low, [$box xMin] / double($dbu))}]
    set sram_high [expr {max($sram_high, [$box xMax] / double($dbu))}]
    set sram_bottom [expr {min($sram_bottom, [$box yMin] / double($dbu))}]
    set sram_top [expr {max($sram_top, [$box yMax] / double($dbu))}]
}

# On M9, extra straps sit halfway between the bump straps, at origin + pitch/4
# + k * pitch/2, VDD for even k and VSS for odd k.
set half [expr {$bump_pitch / 2.0}]
set quarter [expr {$bump_pitch / 4.0}]
set first [expr {ceil(($sram_low - $origin_x - $quarter) / $half)}]
set last [expr {floor(($sram_high - $origin_x - $quarter) / $half)}]
add_pdn_stripe -grid core -layer M9 -width $bump_strap -pitch $bump_pitch \
    -spacing $bump_spacing -offset [expr {$origin_x + $quarter + $first * $half}] \
    -starts_with [expr {int($first) % 2 ? "GROUND" : "POWER"}] \
    -number_of_straps [expr {int($last - $first) / 2 + 1}]

# On M8, the SRAM row gets a strap every eighth of a pitch, four of the eight
# of each rail, so that even the short action SRAM lies under both rails. Places
# are counted in eighths from a VDD bump strap, and the bump straps take 0 and 4.
foreach {net place} {VSS 1 VDD 2 VSS 3 VDD 5 VSS 6 VDD 7} {
    set start [expr {$origin_y + $place * $eighth}]
    set first [expr {ceil(($sram_bottom - $start) / $bump_pitch)}]
    set last [expr {floor(($sram_top - $start) / $bump_pitch)}]
    if {$last < $first} continue
    add_pdn_stripe -grid core -layer M8 -width $bump_strap -pitch $bump_pitch -nets $net \
        -offset [expr {$start + $first * $bump_pitch}] -number_of_straps [expr {int($last - $first) + 1}]
}

# CELL GRID
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $::env(M7_PITCH) -offset 1.0

# The deck's via spacing rules need wider cut pitches between M6 and M7 and
# between M8 and M9 than pdngen picks by itself.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILE GRID
# The tiles bring their supply up to M6 pins. Every M7 strap that crosses a tile
# drops to each of its M6 pins.
define_pdn_grid -name tile -macro -cells {prs_tile} -grid_over_boundary
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# SRAM GRID
define_pdn_grid -name sram -macro -cells {fakeram7_256x32 fakeram_32x46} -halo 1.0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 1.44 -offset 0.5
add_pdn_stripe -grid sram -layer M6 -width 0.288 -pitch $::env(SRAM_M6_PITCH) -offset 0.5
add_pdn_stripe -grid sram -layer M7 -width 0.544 -pitch $::env(SRAM_M7_PITCH) -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

# The tiles leave part of their M6 free for the top's buses, and the cell grid's
# M5 and M6 straps would otherwise run through it and meet the tile grid's vias.
# Blockages over the tiles keep them out while the grid is built.
set tile_blockages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "prs_tile"} continue
    set box [$inst getBBox]
    foreach layer {M5 M6} {
        lappend tile_blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
pdngen
foreach blockage $tile_blockages {
    odb::dbObstruction_destroy $blockage
}

foreach net {VDD VSS} {
    check_power_grid -net $net
}

# PINS
source [file join [file dirname [info script]] settings.tcl]

# The signal pins stand where release 1.2 placed them, so that the chip's
# routes to every copy of the block stay as they are. The table is made from
# that release's routed top by flow/top/pin_table.py.
# The shapes are made directly, because place_pin centres a shape on the
# manufacturing grid and moved the 69 nm M6 pins 1 nm out of the die.
set tech [ord::get_db_tech]
set table [open [file join [file dirname [info script]] pins.txt]]
set placed 0
while {[gets $table line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line name layer x_min y_min x_max y_max
    set bterm [$block findBTerm $name]
    set bpin [odb::dbBPin_create $bterm]
    set box [lmap value [list $x_min $y_min $x_max $y_max] { expr {round($value * $dbu)} }]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
    $bpin setPlacementStatus PLACED
    incr placed
}
close $table
puts "Signal pins placed from the table: $placed"

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
if {[stage_report 3_pdn -grid]} { exit 1 }
