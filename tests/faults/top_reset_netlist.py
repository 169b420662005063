#!/usr/bin/env python3
"""Deliberate test bug: the AXI slave's reply flop in the top's final netlist loads its own output, so no reset reaches it."""
import re
import sys

NETLIST = "build/prs_top/final.v"
FLOP = r"\u_axi_regs.reply$_SDFFE_PP0P_"

text = open(NETLIST).read()
match = re.search(re.escape(FLOP) + r" +\([^;]*?\.QN\(([^)]+)\)[^;]*?\.D\(([^)]+)\)", text)
if not match:
    sys.exit(f"no flop {FLOP} with QN and D pins in {NETLIST}")

# QN back into D keeps an unknown start unknown, as a flop without reset would
text = text[:match.start(2)] + match.group(1) + text[match.end(2):]
open(NETLIST, "w").write(text)
print(f"{FLOP} now loads {match.group(1)} in place of {match.group(2)}")
