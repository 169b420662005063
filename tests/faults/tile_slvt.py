#!/usr/bin/env python3
import re

import tile_netlist

NETLIST = "build/prs_tile/final.v"

# Every RVT logic cell to its SLVT twin
text = tile_netlist.read(NETLIST)
text, count = re.subn(r"^ (?!TAPCELL|FILLER|DECAP)(\w+_ASAP7_75t_)R ", r" \1SL ", text, flags=re.M)
if count < 1000:
    tile_netlist.stop(f"only {count} RVT cells in {NETLIST}")
tile_netlist.write(NETLIST, text)
print(f"{count} RVT cells moved to SLVT")
