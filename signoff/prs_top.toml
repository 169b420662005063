include = ["signoff/prs_top.limits.toml", "signoff/prs_top.bumps.toml"]
design = "designs/prs_top.json"
related_clocks = [["core_clk", "axi_clk"]]
patience = 4

# A run may judge a copy of the layout, with -D layout=FOLDER
[vars]
layout = "build/prs_top"

[files]
synth = "$layout/1_synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prs_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prs_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

[[macro]]
name = "prs_tile"
lef = "build/prs_tile/views/prs_tile.lef"
gds = "build/prs_tile/final.gds"
lib = { slow = "build/prs_tile/views/prs_tile_SS.lib", typical = "build/prs_tile/views/prs_tile_TT.lib", fast = "build/prs_tile/views/prs_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) and SLVERR (2), so bit 0 of every response is 0"

# The stretcher holds the second stage low until it has been low for five
# cycles, so the second stage's own output and the last stretcher flop gate its
# D pin. Both are core_clk registers behind the synchronizer. Shift mode times
# scan_en as data, so its capture edge takes rst_n the same way.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "shift"]
gated_by = ["u_reset_sync.u_stage2", "u_reset_sync.u_held3"]
reason = "asynchronous core reset from outside the block, into the D pin of reset_sync's first stage"

# The functional constraints cut the setup check from scan_in, which makes it
# an asynchronous input in that mode.
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "functional mode holds scan_en at 0, so scan_in reaches only scan-mux inputs that no register captures"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
# The specification's 5 mW for a 256x32 read every cycle is at 941 ps, so the
# 888.9 ps grade takes 5.294 mW. The Liberty view gives 3.143 mW to the smallest
# 256x32 in the full-load run at 888.9 ps (R34), and the rest is added. The
# 32x46's view gives as much against its 2.118 mW, so it gets nothing.
macro_mw.fakeram7_256x32 = 2.152

# The clock-gate watch is bound to every gate cell of the RTL, so it runs as a
# second bench on the RTL only, where it counts for coverage and mutants. The
# cutwrite run (RV-3) and the shortreset run (short core resets of release 1.5)
# are given here, since the design's bench already holds the twelve runs that
# sign-off takes, and make gate-checks-netlist runs them on the netlists.
[[extra_bench]]
top = "prs_tb"
files = ["tb/prs_tb.sv", "tb/gate_checks.sv"]
plusargs = ["+test=resets", "+test=idle", "+test=cutwrite", "+test=shortreset"]

# OWN CHECKS UNDER SIGN-OFF
# Each fault damages a copy of a built file, or patches a copy of a source,
# with a script under tests/faults that stops when the thing it damages is
# missing. The files of over 1 MB that a check reads are listed, because the
# copy of the build holds only those.
[[fault]]
name = "top_scan_link"
build = "python3 tests/faults/top_scan_link.py"
command = "make scan-sim LEVEL=prs_top STAGE=final"
says = "chain 8: the pattern came out after "
needs = ["build/prs_top/final.v", "build/prs_tile/final.v", "build/checks/cells.v"]

[[fault]]
name = "top_reset_rtl"
patch = "tests/faults/top_reset_rtl.patch"
command = "make reset-sim STAGE=final"
says = "s_axi_rvalid unknown in 64 cycles"
needs = ["build/prs_top/final.v", "build/prs_tile/final.v", "build/checks/cells.v"]

[[fault]]
name = "top_reset_netlist"
build = "python3 tests/faults/top_reset_netlist.py"
command = "make reset-sim STAGE=final"
says = "s_axi_rvalid unknown in 64 cycles"
needs = ["build/prs_top/final.v", "build/prs_tile/final.v", "build/checks/cells.v"]

[[fault]]
name = "top_flat_slow_input"
build = "python3 tests/faults/top_flat_slow_input.py"
command = "make flat-timing STAGE=final"
says = "func at SS: WNS -"
needs = ["build/prs_top/final.v", "build/prs_tile/final.v", "build/prs_top/final.spef", "build/prs_tile/final.spef"]

# Shift mode must time scan_en into every scan-enable pin, which flat timing
# counts in both levels
[[fault]]
name = "top_flat_scan_en_constant"
patch = "tests/faults/top_scan_en_constant.patch"
command = "make flat-timing STAGE=final"
says = "shift at SS: scan_en reaches none of the"
needs = ["build/prs_top/final.v", "build/prs_tile/final.v", "build/prs_top/final.spef", "build/prs_tile/final.spef"]

[[fault]]
name = "top_gates_bypassed"
build = "python3 tests/faults/top_gates_bypassed.py"
command = "make gating LEVEL=prs_top STAGE=final"
says = "flops behind a clock gate under 90%"
needs = ["build/prs_top/final.v", "build/prs_tile/final.v"]

# The share cannot see one bank's gate, so the gate watch on the netlists
# stands for gating at bank level.
[[fault]]
name = "top_bank_gate_open"
build = "python3 tests/faults/top_bank_gate_open.py"
command = "make gate-checks-netlist STAGE=final"
says = "final netlists, idle: FAIL"
needs = ["build/prs_top/final.v", "build/prs_tile/final.v", "build/checks/cells.v"]

[[fault]]
name = "top_slvt"
build = "python3 tests/faults/top_slvt.py"
command = "make gating LEVEL=prs_top STAGE=final"
says = "block: SLVT over 28% of cells"
needs = ["build/prs_top/final.v", "build/prs_tile/final.v"]

# The SRAM enable rule is an assertion in tcam_bank, which every run of the
# bench carries on the RTL.
[[fault]]
name = "top_sram_enable"
patch = "tests/faults/top_sram_enable.patch"
fails = "bench"

# A copy of the build holds none of sign-off's run folders, and the top's IR
# reports come from the same run as this check, so the fault judges the copies
# that make signoff keeps after both runs. It takes the release run, because
# the top's IR check would otherwise run twice in every sign-off.
[[fault]]
name = "top_ir_tile_pin"
build = "python3 tests/faults/top_ir_tile_pin.py"
command = "make ir-sum SIGNOFF_DIR=build/checks/ir-reports"
says = "tile 3 VDD:"
release = true
needs = ["build/checks/ir-reports/prs_top/ir/VDD.voltage.csv", "build/checks/ir-reports/prs_top/ir/VSS.voltage.csv",
         "build/checks/ir-reports/prs_tile/ir/VDD.voltage.csv", "build/checks/ir-reports/prs_tile/ir/VSS.voltage.csv"]

[[fault]]
name = "top_power_idle"
build = "python3 tests/faults/top_power_share.py idle 0.2"
command = "make power-judge STAGE=final"
says = "idle: 20.0% of full load, over 15%"

[[fault]]
name = "top_power_quarter"
build = "python3 tests/faults/top_power_share.py quarter 0.45"
command = "make power-judge STAGE=final"
says = "quarter: 45.0% of full load, over 40%"

[[fault]]
name = "top_bist_compare"
build = "python3 tests/faults/top_bist_compare.py"
command = "make bist-sim STAGE=final"
says = "BIST_FAIL_MAP is 0x00000000 after BIST from test_mode, expected 0x0200"
needs = ["build/prs_top/final.v", "build/prs_tile/final.v", "build/checks/cells.v"]

# The bench's binary in the copy may look newer than the patched RTL, so it is
# removed to have it built again.
[[fault]]
name = "top_reset_window"
patch = "tests/faults/top_reset_window.patch"
build = "rm -rf build/tb/window"
command = "make reset-window"
says = "verilator, stage1 0: FAIL"

[[fault]]
name = "top_spare_unfixed"
build = "python3 tests/faults/top_spare_unfixed.py"
command = "make spares STAGE=final"
says = "FAULT: spare_axi0_flop0 is PLACED, not fixed"
needs = ["build/prs_top/final.def", "build/prs_tile/final.def"]

[[fault]]
name = "top_view_faster"
build = "python3 tests/faults/top_view_faster.py"
command = "make view-timing"
says = "hv setup at SS: the view gives"
needs = ["build/prs_top/final.odb", "build/prs_top/final.spef", "build/prs_top/views/prs_top_SS.lib",
         "build/prs_top/views/prs_top_FF.lib", "build/prs_tile/views/prs_tile_SS.lib",
         "build/prs_tile/views/prs_tile_FF.lib"]

[[fault]]
name = "top_bank_sram_ungated"
build = "python3 tests/faults/top_bank_sram_ungated.py"
command = "make gating LEVEL=prs_top STAGE=final"
says = "bank 2: 3 of 4 SRAMs clocked through"
needs = ["build/prs_tile/final.v", "build/prs_top/final.v"]

[[fault]]
name = "top_bist_reset_map"
patch = "tests/faults/top_bist_reset_map.patch"
command = "make bist-resets STAGE=final"
says = "in BIST from axi: BIST_FAIL_MAP is 0x00000200, expected 0x0000"
needs = ["build/prs_top/final.v", "build/prs_tile/final.v", "build/prs_top/1_synth.v", "build/prs_tile/1_synth.v", "build/checks/cells.v"]

[[fault]]
name = "top_scan_reset_one_stage"
patch = "tests/faults/top_scan_reset_one_stage.patch"
command = "make scan-resets STAGE=final"
says = "reset first sampled at C-1: mbist_done 0 after C, expected 1"
needs = ["build/prs_top/final.v", "build/prs_tile/final.v", "build/prs_top/5_gpl.chains", "build/prs_tile/5_gpl.chains", "build/prs_top/1_synth.v", "build/prs_tile/1_synth.v", "build/checks/cells.v"]

[[fault]]
name = "top_window_gate_reset"
patch = "tests/faults/top_window_gate_reset.patch"
command = "make gate-checks"
says = "shortreset: FAIL"

[[fault]]
name = "top_no_stretcher"
patch = "tests/faults/top_no_stretcher.patch"
fails = "bench"
