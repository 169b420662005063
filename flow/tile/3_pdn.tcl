set common [file join [file dirname [info script]] .. common]
source $common/open.tcl
source $common/report.tcl

# GRID
# M1 and M2 rails under the rows, M5 straps across them, and M6 straps that
# carry the tile's supply pins. The M6 straps run between the bands that the
# top keeps for its buses, one VDD and VSS pair in each band pitch.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

set band_pitch [expr {$::env(TILE_HEIGHT) / $::env(M6_BANDS)}]
set strap_width 0.576
set strap_spacing 0.192
set pair [expr {2 * $strap_width + $strap_spacing}]
set strap_offset [expr {$band_pitch / 2.0 - $pair / 2.0 - $::env(CORE_MARGIN)}]
add_pdn_stripe -grid tile -layer M6 -width $strap_width -spacing $strap_spacing \
  -pitch $band_pitch -offset $strap_offset

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# CHECKPOINT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
if {[stage_report 3_pdn -grid]} { exit 1 }
