include = "signoff/prs_tile.limits.toml"
design = "designs/prs_tile.json"

[files]
synth = "build/prs_tile/1_synth.v"
def = "build/prs_tile/final.def"
gds = "build/prs_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prs_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prs_tile.shift.sdc"]

# The SRAMs sit in the top around the tile; the second bench, the top's, needs
# their models.
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# The tile's own port budgets, derived from the top's floorplan in the plan's
# port timing section: inputs leave spine registers up to two tile widths
# away, outputs end at spine registers behind the queue, lane and scheduler.
# They are 35, 60 and 47% of the 888.9 ps period.
[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.311]
output_ns = [0.0, 0.533]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Results come through the return mux, so their outside share is larger.
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.02, 0.417]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The clock-gate watch is bound to every gate cell of the RTL, so it runs as a
# second bench on the RTL only, where it counts for coverage and mutants.
[[extra_bench]]
top = "prs_tb"
files = ["rtl/sync_cell.sv", "rtl/reset_sync.sv", "rtl/sram_256x32.sv", "rtl/sram_32x46.sv", "rtl/tcam_bank.sv", "rtl/lookup_xbar.sv", "rtl/cfg_ctrl.sv", "rtl/counters.sv", "rtl/mbist.sv", "rtl/rx_ingress.sv", "rtl/dispatch.sv", "rtl/win_repeater.sv", "rtl/retire.sv", "rtl/axi_regs.sv", "rtl/prs_top.sv", "tb/prs_tb.sv", "tb/gate_checks.sv"]
plusargs = ["+test=resets", "+test=idle", "+test=shortreset"]

# The tile's own checks, each planted in a copy of the final or placed build.
# The floorplan and scan check is the line that make ci runs.
[[fault]]
name = "tile_scan_link_swapped"
build = "python3 tests/faults/tile_scan_swap.py"
command = "make scan-sim LEVEL=prs_tile STAGE=final"
says = "chain 0: the pattern did not come out within the"
needs = ["build/prs_tile/final.v", "build/checks/cells.v"]

[[fault]]
name = "tile_scan_link_broken"
build = "python3 tests/faults/tile_scan_break.py"
command = "make scan-sim LEVEL=prs_tile STAGE=final"
says = "chain 2: the pattern did not come out within the"
needs = ["build/prs_tile/final.v", "build/checks/cells.v"]

[[fault]]
name = "tile_status_without_reset"
build = "python3 tests/faults/tile_reset_dropped.py"
command = "make reset-sim STAGE=final"
says = "ctx_done unknown in 64 cycles"
needs = ["build/prs_tile/final.v", "build/prs_top/final.v", "build/checks/cells.v"]

[[fault]]
name = "tile_context_gates_bypassed"
build = "python3 tests/faults/tile_context_gates_bypassed.py"
command = "make gating LEVEL=prs_top STAGE=final"
says = "flops behind a clock gate under 90%"
needs = ["build/prs_tile/final.v", "build/prs_top/final.v"]

[[fault]]
name = "tile_parse_gate_as_and"
build = "python3 tests/faults/tile_gate_as_and.py"
command = "make gating LEVEL=prs_tile STAGE=final"
says = "clock traced to other AND2x2_ASAP7_75t_R g_context[0].u_context.u_parse_gate.u_icg"
needs = ["build/prs_tile/final.v"]

[[fault]]
name = "tile_slvt_share"
build = "python3 tests/faults/tile_slvt.py"
command = "make gating LEVEL=prs_tile STAGE=final"
says = "tile: SLVT over 28% of cells"
needs = ["build/prs_tile/final.v"]

[[fault]]
name = "tile_gate_enable_from_clock"
build = "python3 tests/faults/tile_enable_clock.py"
command = "make sampled-inputs STAGE=final"
says = "FAIL prs_tile func g_context[0].u_context.u_window.u_window_gate.u_icg ENA: clock port clk used as data"
needs = ["build/prs_tile/final.v", "build/prs_top/final.v", "build/prs_tile/views/prs_tile_SS.lib"]

[[fault]]
name = "tile_parse_gate_open"
patch = "tests/faults/tile_parse_gate_open.patch"
command = "make parse-gate-proof"
says = "lookups_hold: proof FAIL, expected PASS"

[[fault]]
name = "tile_spare_unfixed"
build = "python3 tests/faults/tile_spare_unfixed.py"
command = "make spares STAGE=final"
says = "FAULT: spare_root0_gate0 is PLACED, not fixed"
needs = ["build/prs_tile/final.def", "build/prs_top/final.def"]

[[fault]]
name = "tile_spare_input_floating"
build = "python3 tests/faults/tile_spare_untied.py"
command = "make spares STAGE=final"
says = "FAULT: spare_root0_nand0 is partly used: A still on spare_root0_low"
needs = ["build/prs_tile/final.def", "build/prs_top/final.def"]

[[fault]]
name = "floorplan_pin_off_spine_edge"
build = "python3 tests/faults/floorplan_pin_off_edge.py"
command = "python3 scripts/check_floorplan.py --tile build/prs_tile/5_gpl.def --tile-chains build/prs_tile/5_gpl.chains --top build/prs_top/5_gpl.def --top-chains build/prs_top/5_gpl.chains"
says = "FAIL  every tile pin is on the spine edge"
needs = ["build/prs_tile/5_gpl.def", "build/prs_top/5_gpl.def"]

[[fault]]
name = "floorplan_chain_over_length"
build = "python3 tests/faults/floorplan_chain_long.py"
command = "python3 scripts/check_floorplan.py --tile build/prs_tile/5_gpl.def --tile-chains build/prs_tile/5_gpl.chains --top build/prs_top/5_gpl.def --top-chains build/prs_top/5_gpl.chains"
says = "FAIL  tile chain lengths balanced ("
needs = ["build/prs_tile/5_gpl.def", "build/prs_top/5_gpl.def"]

[[fault]]
name = "floorplan_tile_layer_above_top"
patch = "tests/faults/floorplan_tile_layer.patch"
command = "python3 scripts/check_floorplan.py --tile build/prs_tile/5_gpl.def --tile-chains build/prs_tile/5_gpl.chains --top build/prs_top/5_gpl.def --top-chains build/prs_top/5_gpl.chains"
says = "FAIL  tile signal routing ends at M6"
needs = ["build/prs_tile/5_gpl.def", "build/prs_top/5_gpl.def"]

[[fault]]
name = "floorplan_tile_turned"
build = "python3 tests/faults/floorplan_tile_turned.py"
command = "python3 scripts/check_floorplan.py --tile build/prs_tile/5_gpl.def --tile-chains build/prs_tile/5_gpl.chains --top build/prs_top/5_gpl.def --top-chains build/prs_top/5_gpl.chains"
says = 'FAIL  g_tile\[1\].u_tile (west, north) is S, expected N'
needs = ["build/prs_tile/5_gpl.def", "build/prs_top/5_gpl.def"]

[[fault]]
name = "tile_window_gate_removed"
build = "python3 tests/faults/tile_window_gate_removed.py"
command = "make gating LEVEL=prs_tile STAGE=final"
says = "context 0: 0 of 512 window registers behind"
needs = ["build/prs_tile/final.v"]

[[fault]]
name = "tile_gate_ahead_of_root"
build = "python3 tests/faults/tile_gate_ahead_of_root.py"
command = "make gating LEVEL=prs_tile STAGE=final"
says = "tile: 1 gates not behind the root gate"
needs = ["build/prs_tile/final.v"]

[[fault]]
name = "floorplan_sram_turned"
build = "python3 tests/faults/floorplan_sram_turned.py"
command = "python3 scripts/check_floorplan.py --tile build/prs_tile/5_gpl.def --tile-chains build/prs_tile/5_gpl.chains --top build/prs_top/5_gpl.def --top-chains build/prs_top/5_gpl.chains"
says = "FAIL  bank 1 SRAMs west to east are N N FN N"
needs = ["build/prs_tile/5_gpl.def", "build/prs_top/5_gpl.def"]
