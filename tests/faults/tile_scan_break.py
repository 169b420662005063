#!/usr/bin/env python3
import tile_netlist

NETLIST = "build/prs_tile/final.v"
CHAINS = "build/prs_tile/5_gpl.chains"
CHAIN, POSITION = 2, 259

flop = None
for line in tile_netlist.read(CHAINS).splitlines():
    fields = line.split("\t")
    if len(fields) == 3 and fields[:2] == [str(CHAIN), str(POSITION)]:
        flop = "\\" + fields[2].replace("\\", "")
if flop is None:
    tile_netlist.stop(f"no flop {POSITION} on chain {CHAIN} in {CHAINS}")

text, net = tile_netlist.connect(tile_netlist.read(NETLIST), flop, "SI", "1'b0")
tile_netlist.write(NETLIST, text)
print(f"{flop} SI tied low, was {net}")
