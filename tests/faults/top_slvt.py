#!/usr/bin/env python3
"""Deliberate test bug: every cell of the top's final netlist is named in its SLVT flavour."""
import re
import sys

NETLIST = "build/prs_top/final.v"

text = open(NETLIST).read()
text, cells = re.subn(r"(\w+_ASAP7_75t_)(R|L) ", r"\1SL ", text)
if cells == 0:
    sys.exit(f"no RVT or LVT cells in {NETLIST}")
open(NETLIST, "w").write(text)
print(f"{cells} cells of {NETLIST} renamed to SLVT")
