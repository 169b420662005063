#!/usr/bin/env python3
import re

import tile_netlist

NETLIST = "build/prs_tile/final.v"
GATES = r"\\g_context\[\d\]\.u_context\.(?:u_window\.u_window_gate|u_vector_gate|u_parse_gate)\.u_icg"

text = tile_netlist.read(NETLIST)
names = re.findall(r"^ ICG\w+ (" + GATES + r")\s+\(", text, re.M)
if len(names) != 15:
    tile_netlist.stop(f"{len(names)} context gates in {NETLIST}, expected 15")

# Each gate's output is left open and its clock net is driven from the clock
# port, so the context registers run free of every gate.
nets = []
for name in names:
    text, net = tile_netlist.connect(text, name, "GCLK", "")
    nets.append(net)
bypass = "".join(f" assign {net} = clk;\n" for net in nets)
if text.count("\nendmodule") != 1:
    tile_netlist.stop(f"{NETLIST} does not hold exactly one module")
text = text.replace("\nendmodule", "\n" + bypass + "endmodule")
tile_netlist.write(NETLIST, text)
print(f"{len(names)} context gates taken out, their clock nets driven from clk")
