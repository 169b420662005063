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
# D pin. Both are core_clk registers behind the synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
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
