#!/usr/bin/env python3
"""Deliberate test bug: the compare flop of bank 2's second match SRAM in the top's final netlist loads 0, so BIST misses a fault in that SRAM."""
import re
import sys

NETLIST = "build/prs_top/final.v"
FLOP = r"\g_bank[2].u_bank.bist_mismatch[1]$_SDFF_PP0_"

text = open(NETLIST).read()
match = re.search(re.escape(FLOP) + r" +\([^;]*?\.D\(([^)]+)\)", text)
if not match:
    sys.exit(f"no flop {FLOP} with a D pin in {NETLIST}")
text = text[:match.start(1)] + "1'b0" + text[match.end(1):]
open(NETLIST, "w").write(text)
print(f"{FLOP} now loads 0 in place of {match.group(1)}")
