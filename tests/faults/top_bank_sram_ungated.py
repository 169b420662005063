#!/usr/bin/env python3
import re
import sys

NETLIST = "build/prs_top/final.v"
GATE = "\\g_bank[2].u_bank.u_match_gate.u_icg"
SRAM = "\\g_bank[2].u_bank.g_match[1].u_sram.u_ram"


def stop(message):
    sys.exit(f"{sys.argv[0]}: {message}")


def instance(text, name):
    found = list(re.finditer(r"^ (\S+) " + re.escape(name) + r"\s+\((.*?)\);\n", text, re.M | re.S))
    if len(found) != 1:
        stop(f"{len(found)} instances named {name}")
    return found[0]


# The SRAM's clock pin is moved from the match gate's output to its input, so
# one match SRAM of bank 2 runs on the spine's clock.
try:
    text = open(NETLIST).read()
except OSError as error:
    stop(f"cannot read {NETLIST}: {error}")
gate_pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", instance(text, GATE).group(2)))
sram = instance(text, SRAM)
body, count = re.subn(r"\.clk\([^()]*\)", f".clk({gate_pins['CLK']})", sram.group(0))
if count != 1:
    stop(f"{SRAM} has {count} clk pins")
open(NETLIST, "w").write(text[:sram.start()] + body + text[sram.end():])
print(f"{SRAM} clocked from {gate_pins['CLK']}, ahead of {GATE}")
