#!/usr/bin/env python3
import tile_netlist

NETLIST = "build/prs_tile/final.v"
CHAINS = "build/prs_tile/5_gpl.chains"
LINKS = [(0, 100), (1, 300)]

listing = {}
for line in tile_netlist.read(CHAINS).splitlines():
    fields = line.split("\t")
    if len(fields) == 3 and fields[0].isdigit():
        listing[(int(fields[0]), int(fields[1]))] = "\\" + fields[2].replace("\\", "")
missing = [link for link in LINKS if link not in listing]
if missing:
    tile_netlist.stop(f"no flops at {missing} in {CHAINS}")

# The two chains cross over at these flops
text = tile_netlist.read(NETLIST)
first, second = (listing[link] for link in LINKS)
text, first_net = tile_netlist.connect(text, first, "SI", tile_netlist.pins(tile_netlist.instance(text, second))["SI"])
text, second_net = tile_netlist.connect(text, second, "SI", first_net)
tile_netlist.write(NETLIST, text)
print(f"{first} SI now {second_net}, {second} SI now {first_net}")
