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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

[power]
workload = "test=workload"
