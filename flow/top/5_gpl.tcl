set common [file join [file dirname [info script]] .. common]
source $common/open.tcl
source $common/report.tcl
source [file join [file dirname [info script]] settings.tcl]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SPARE CELLS
# Regions by unit: window cut, dispatch, window repeaters, crossbar, each
# bank, retire, the AXI slave on its own clock, the table and counter logic,
# and BIST. Two reset groups sit side by side at the synchronizer's second
# stage, which drives the block's reset, so that a pulse stretcher behind it
# finds four flops at hand. Their flops run free, as the synchronizer does,
# because a stretcher counts cycles whatever the gates do.
set spare_regions {
  window_cut {u_rx_ingress.}
  dispatch {u_dispatch.}
  repeater {u_win_repeater.}
  crossbar {u_lookup_xbar.}
  bank0 {g_bank[0].}
  bank1 {g_bank[1].}
  bank2 {g_bank[2].}
  bank3 {g_bank[3].}
  retire {u_retire.}
  axi {u_axi_regs.}
  table {u_cfg_ctrl. u_counters.}
  bist {u_mbist.}
}
set spare_region_clocks {axi s_axi_aclk}
set spare_free_regions {reset}
set spare_clock_port clk
set spare_reach 50
set spare_flops_per_group 500
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set stage2 [[$block findInst u_reset_sync.u_stage2] getBBox]
set spare_points [list \
  reset0 [expr {double([$stage2 xMin]) / $dbu}] [expr {double([$stage2 yMin]) / $dbu}] \
  reset1 [expr {double([$stage2 xMin]) / $dbu + 10.0}] [expr {double([$stage2 yMin]) / $dbu}]]
source $common/spares.tcl

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# CHECKPOINT
estimate_parasitics -placement
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog $::env(OUTPUT).v
set faults [stage_report 5_gpl -grid -timing]
source [file join [file dirname [info script]] scan_check.tcl]
if {$faults + [scan_faults]} { exit 1 }
