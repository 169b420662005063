#!/usr/bin/env python3
import re

import tile_netlist

NETLIST = "build/prs_tile/final.v"
FLOP = "\\g_context[0].u_context.status[0]$_DFF_P_"
RESET = "\\reset_n$_DFF_P_"

text = tile_netlist.read(NETLIST)
low = tile_netlist.pins(tile_netlist.instance(text, RESET))["QN"]

# The reset as it is high outside reset: its register's QN through one inverter
high = set()
for match in re.finditer(r"^ INV\w+ (\S+)\s+\(\.A\(" + re.escape(low) + r"\),\s*\.Y\(([^()]*)\)\);", text, re.M):
    high.add(match.group(2))

data = tile_netlist.pins(tile_netlist.instance(text, FLOP))["D"]
drivers = [match.group(1) for match in re.finditer(r"^ \w+ (\S+)\s+\([^;]*?\.Y\(" + re.escape(data) + r"\)", text, re.M)]
if len(drivers) != 1:
    tile_netlist.stop(f"{len(drivers)} drivers of {data}, the D net of {FLOP}")
driver = drivers[0]

# Reset inputs tied to their inactive level
tied = []
for pin, net in tile_netlist.pins(tile_netlist.instance(text, driver)).items():
    if pin != "Y" and (net in high or net == low):
        text, _ = tile_netlist.connect(text, driver, pin, "1'b1" if net in high else "1'b0")
        tied.append(f"{pin} ({net})")
if not tied:
    tile_netlist.stop(f"no input of {driver}, which drives the D pin of {FLOP}, carries the reset")
tile_netlist.write(NETLIST, text)
print(f"{driver}: {', '.join(tied)} tied off, {FLOP} no longer reset")
