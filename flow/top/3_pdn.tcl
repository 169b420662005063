set common [file join [file dirname [info script]] .. common]
source $common/open.tcl
source $common/report.tcl
set block [ord::get_db_block]

# SUPPLY NETS
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP STRAPS
# VDD bumps sit at (25 + 50i, 25 + 50j) um and VSS bumps at (50 + 50i, 50 + 50j),
# so each rail has an M9 and an M8 strap under every bump column and row.
set bump_pitch $::env(BUMP_PITCH)
set bump_strap $::env(BUMP_STRAP_WIDTH)
set bump_offset [expr {$bump_pitch / 2.0}]
set bump_spacing [expr {$bump_pitch / 2.0 - $bump_strap}]

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $bump_strap -pitch $bump_pitch \
    -spacing $bump_spacing -offset $bump_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $bump_strap -pitch $bump_pitch \
    -spacing $bump_spacing -offset $bump_offset -starts_with POWER

# BANK STRAPS
# The SRAM banks draw a third of the top's current from the middle of the spine,
# so M9 over the bank columns and M8 over the SRAM row get a strap of each rail
# between the bump straps.
set dbu [$block getDbUnitsPerMicron]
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
set half [expr {$bump_pitch / 2.0}]
set quarter [expr {$bump_pitch / 4.0}]
set first_x [expr {ceil(($sram_low - $quarter) / $half) * $half + $quarter}]
set column_count [expr {int(floor(($sram_high - $first_x) / $half)) + 1}]
set first_y [expr {ceil(($sram_bottom - $quarter) / $half) * $half + $quarter}]
set row_count [expr {int(floor(($sram_top - $first_y) / $half)) + 1}]
set column_sets [expr {($column_count + 1) / 2}]
set row_sets [expr {($row_count + 1) / 2}]
set first_x_net [expr {int(round(($first_x - $quarter) / $half)) % 2 ? "POWER" : "GROUND"}]
set first_y_net [expr {int(round(($first_y - $quarter) / $half)) % 2 ? "POWER" : "GROUND"}]
add_pdn_stripe -grid core -layer M9 -width $bump_strap -pitch $bump_pitch \
    -spacing $bump_spacing -offset $first_x -starts_with $first_x_net -number_of_straps $column_sets
add_pdn_stripe -grid core -layer M8 -width $bump_strap -pitch $bump_pitch \
    -spacing $bump_spacing -offset $first_y -starts_with $first_y_net -number_of_straps $row_sets

# CELL GRID
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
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
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 1.06 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid sram -layer M7 -width 0.544 -pitch 4.0 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
if {[stage_report 3_pdn -grid]} { exit 1 }
