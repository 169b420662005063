set common [file join [file dirname [info script]] .. common]
source $common/open.tcl
source $common/report.tcl
source [file join [file dirname [info script]] settings.tcl]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SPARE CELLS
# Regions for the contexts, key issue, extract and result; the tile's root
# holds the rest (reset, root gate enable, credits). Placement interleaves
# the five contexts over the whole tile, so they form one region.
set spare_regions {
  contexts {g_context[}
  key_issue {u_key_issue.}
  extract {u_result_apply.}
  result {u_retire_port.}
  root {{}}
}
set spare_clock_port clk
set spare_reach 25
set spare_flops_per_group 300
# Spare flops hang on the context gates, which open once a packet, rather
# than on the root gate, which is open in most cycles at full load.
set spare_gate_patterns {*u_window_gate* *u_vector_gate* *u_parse_gate*}
source $common/spares.tcl

# SCAN CHAINS
source $common/scan_stitch.tcl

# CHECKPOINT
estimate_parasitics -placement
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog $::env(OUTPUT).v
if {[stage_report 5_gpl -grid -timing -scan]} { exit 1 }
