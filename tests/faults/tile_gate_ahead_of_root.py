#!/usr/bin/env python3
import tile_netlist

NETLIST = "build/prs_tile/final.v"
ROOT = "\\u_root_gate.u_icg"
REQUEST = "\\u_key_issue.u_request_gate.u_icg"

# The request gate takes its clock from the root gate's input, so the request
# register no longer stops when the tile is idle.
text = tile_netlist.read(NETLIST)
root_input = tile_netlist.pins(tile_netlist.instance(text, ROOT))["CLK"]
text, old = tile_netlist.connect(text, REQUEST, "CLK", root_input)
tile_netlist.write(NETLIST, text)
print(f"{REQUEST} clocked from {root_input} instead of {old}")
