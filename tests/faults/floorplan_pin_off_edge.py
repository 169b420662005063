#!/usr/bin/env python3
import re
import sys

DEF = "build/prs_tile/5_gpl.def"
PIN = "wake"

text = open(DEF).read()
entry = re.compile(r"^(\s*- " + PIN + r" \+ NET " + PIN + r" .*?\+ LAYER (\S+) )\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)(\s*\+ FIXED )\( -?\d+ -?\d+ \) N ;",
                   re.M | re.S)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
match = entry.search(text)
if not (match and die):
    sys.exit(f"{sys.argv[0]}: no placed pin {PIN} or no die area in {DEF}")
# Halfway up the west edge
x0, y0, x1, y1 = map(int, die.groups())
moved = f"{match.group(1)}( -360 -9 ) ( 360 9 ){match.group(3)}( {x0 + 360} {(y0 + y1) // 2} ) N ;"
open(DEF, "w").write(text[:match.start()] + moved + text[match.end():])
print(f"{PIN} moved to the west edge at y = {(y0 + y1) // 2}")
