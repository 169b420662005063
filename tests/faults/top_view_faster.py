#!/usr/bin/env python3
"""Deliberate test bug: every output arc of the top's SS Liberty view is made 40 ps faster than the layout."""
import re
import sys

LIBERTY = "build/prs_top/views/prs_top_SS.lib"
FASTER_PS = 40.0

lines = open(LIBERTY).read().split("\n")
direction = None
table = False
changed = 0
for number, line in enumerate(lines):
    found = re.match(r"\s*direction\s*:\s*(\w+)", line)
    if found:
        direction = found.group(1)
    if re.match(r"\s*(cell_rise|cell_fall)\s*\(", line):
        table = direction == "output"
    elif re.match(r"\s*\w+\s*\(", line) and not re.match(r"\s*values\s*\(", line):
        table = False
    if table and '"' in line:
        lines[number] = re.sub(r"\d+\.\d+", lambda value: f"{max(float(value.group()) - FASTER_PS, 0.0):.2f}", line)
        changed += 1
if changed == 0:
    sys.exit(f"no output delay tables in {LIBERTY}")
open(LIBERTY, "w").write("\n".join(lines))
print(f"{changed} rows of output delays in {LIBERTY} made {FASTER_PS:g} ps faster")
