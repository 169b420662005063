#!/usr/bin/env python3
"""Deliberate test bug: one link of the top's chain 8 skips a flop in the final netlist."""
import re
import sys

NETLIST = "build/prs_top/final.v"
CHAINS = "build/prs_top/5_gpl.chains"
CHAIN = 8
POSITION = 1001


def flops(path):
    order = {}
    with open(path) as handle:
        for text in handle:
            chain, position, name = text.rstrip("\n").split("\t")
            if int(chain) == CHAIN:
                order[int(position)] = name.replace("\\", "")
    return order


def scan_input(text, name):
    match = re.search(r"\\" + re.escape(name) + r" +\([^;]*?\.SI\(([^)]+)\)", text)
    if not match:
        sys.exit(f"no scan flop {name} with an SI pin in {NETLIST}")
    return match


order = flops(CHAINS)
if POSITION not in order or POSITION - 1 not in order:
    sys.exit(f"chain {CHAIN} of {CHAINS} has no flops {POSITION - 1} and {POSITION}")
text = open(NETLIST).read()
skipped = scan_input(text, order[POSITION - 1])
taken = scan_input(text, order[POSITION])

# The flop at POSITION takes the scan input of the one before it, which drops that flop from the chain
text = text[:taken.start(1)] + skipped.group(1) + text[taken.end(1):]
open(NETLIST, "w").write(text)
print(f"{order[POSITION]} now shifts from {skipped.group(1)}, so {order[POSITION - 1]} is off chain {CHAIN}")
