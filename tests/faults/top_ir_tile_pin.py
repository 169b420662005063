#!/usr/bin/env python3
"""Deliberate test bug: the kept copy of the top's sign-off VDD report reads 0.6835 V at tile 3's pins, a drop that the tile's own adds to over the sum's limit."""
import re
import sys

REPORT = "build/checks/ir-reports/prs_top/ir/VDD.voltage.csv"
TILE = 3
VOLTS = "0.683500"

lines = open(REPORT).read().split("\n")
pin = re.compile(r"g_tile\\?\[" + str(TILE) + r"\\?\]\.u_tile,")
rows = [number for number, line in enumerate(lines) if pin.match(line)]
if not rows:
    sys.exit(f"no reading at the pins of tile {TILE} in {REPORT}")
for number in rows:
    lines[number] = lines[number].rsplit(",", 1)[0] + "," + VOLTS
open(REPORT, "w").write("\n".join(lines))
print(f"{len(rows)} readings at tile {TILE}'s pins in {REPORT} set to {VOLTS} V")
