#!/usr/bin/env python3
import tile_netlist

NETLIST = "build/prs_tile/final.v"
GATE = "\\g_context[0].u_context.u_parse_gate.u_icg"

text = tile_netlist.read(NETLIST)
match = tile_netlist.instance(text, GATE)
pins = tile_netlist.pins(match)
if not match.group(1).startswith("ICG") or not {"CLK", "ENA", "GCLK"} <= set(pins):
    tile_netlist.stop(f"{GATE} is a {match.group(1)}, not a clock gate")
# An AND of clock and enable, with no latch to hold the enable
gate = f" AND2x2_ASAP7_75t_R {GATE} (.A({pins['CLK']}),\n    .B({pins['ENA']}),\n    .Y({pins['GCLK']}));\n"
tile_netlist.write(NETLIST, text[:match.start()] + gate + text[match.end():])
print(f"{GATE} is now an AND2 of {pins['CLK']} and {pins['ENA']}")
