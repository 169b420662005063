#!/usr/bin/env python3
"""Deliberate test bug: the tile's res_valid input net carries 200 times its resistance and 0.1 pF more in the tile's final SPEF."""
import re
import sys

SPEF = "build/prs_tile/final.spef"
PORT = "res_valid"
RESISTANCE_SCALE = 200.0
ADDED_PF = 0.1

text = open(SPEF).read()
name = re.search(r"^\*(\d+) " + re.escape(PORT) + r"$", text, re.M)
if not name:
    sys.exit(f"no name for {PORT} in {SPEF}")
net = re.search(r"^\*D_NET \*" + name.group(1) + r" (\S+)\n(.*?)^\*END$", text, re.M | re.S)
if not net or "*CAP" not in net.group(2) or "*RES" not in net.group(2):
    sys.exit(f"no parasitics for {PORT} (*{name.group(1)}) in {SPEF}")

# The added load goes on the first node of the port's own capacitance list
body = net.group(2)
caps, resistances = body.split("*RES\n")
caps = re.sub(r"^(1 " + re.escape(PORT) + r") (\S+)$", lambda row: f"{row.group(1)} {float(row.group(2)) + ADDED_PF:g}",
              caps, count=1, flags=re.M)
resistances = re.sub(r"^(\d+ \S+ \S+) (\S+)$", lambda row: f"{row.group(1)} {float(row.group(2)) * RESISTANCE_SCALE:g}",
                     resistances, flags=re.M)
total = float(net.group(1)) + ADDED_PF
damaged = f"*D_NET *{name.group(1)} {total:g}\n{caps}*RES\n{resistances}*END"
if damaged == net.group(0):
    sys.exit(f"the parasitics of {PORT} in {SPEF} did not change")
open(SPEF, "w").write(text[:net.start()] + damaged + text[net.end():])
print(f"{PORT} in {SPEF}: {total:g} pF and {RESISTANCE_SCALE:g} times the resistance")
