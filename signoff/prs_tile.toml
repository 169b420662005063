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
