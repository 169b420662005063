#!/usr/bin/env python3
"""Deliberate test bug: the clock gate of bank 1 in the top's final netlist is held open."""
import re
import sys

NETLIST = "build/prs_top/final.v"
GATE = r"\g_bank[1].u_bank.u_gate.u_icg"

text = open(NETLIST).read()
match = re.search(re.escape(GATE) + r" +\(\.ENA\(([^)]+)\)", text)
if not match:
    sys.exit(f"no gate {GATE} with an ENA pin in {NETLIST}")
text = text[:match.start(1)] + "1'b1" + text[match.end(1):]
open(NETLIST, "w").write(text)
print(f"{GATE} now enabled by 1 in place of {match.group(1)}")
