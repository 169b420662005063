#!/usr/bin/env python3
import tile_netlist

NETLIST = "build/prs_tile/final.v"
GATE = "\\g_context[0].u_context.u_window.u_window_gate.u_icg"

text = tile_netlist.read(NETLIST)
if not tile_netlist.instance(text, GATE).group(1).startswith("ICG"):
    tile_netlist.stop(f"{GATE} is not a clock gate")
text, net = tile_netlist.connect(text, GATE, "ENA", "clk")
tile_netlist.write(NETLIST, text)
print(f"{GATE} ENA now clk, was {net}")
