#!/usr/bin/env python3
"""Deliberate test bug: every clock gate of the top's final netlist is replaced by a clock buffer, so its bank and data registers run free."""
import re
import sys

NETLIST = "build/prs_top/final.v"
GATE = re.compile(r"ICGx1_ASAP7_75t_R (\S+) +\(\.ENA\([^)]*\),\s*\.GCLK\(([^)]+)\),\s*\.SE\([^)]*\),\s*\.CLK\(([^)]+)\)\);")

text = open(NETLIST).read()
text, gates = GATE.subn(lambda match: f"BUFx4_ASAP7_75t_R {match.group(1)} (.A({match.group(3)}),\n    .Y({match.group(2)}));",
                        text)
banks = len(re.findall(r"BUFx4_ASAP7_75t_R \\g_bank\[\d\]\.u_bank\.u_gate\.u_icg ", text))
if gates == 0 or banks != 4:
    sys.exit(f"{NETLIST}: {gates} clock gates replaced, {banks} of them the banks', expected all four banks")
open(NETLIST, "w").write(text)
print(f"{gates} clock gates of {NETLIST} replaced by buffers, the four bank gates among them")
