#!/usr/bin/env python3
import re
import sys

DEF = "build/prs_tile/final.def"
NET = "spare_root0_low"
PIN = "( spare_root0_nand0 B )"

text = open(DEF).read()
nets = text.index("\nNETS")
match = re.compile(r"^\s*- " + NET + r" (.*?);", re.M | re.S).search(text, nets)
if not match or match.group(1).count(PIN) != 1:
    sys.exit(f"{sys.argv[0]}: {PIN} is not on {NET} in {DEF}")
# Input B left floating
entry = match.group(0).replace(PIN + " ", "").replace(PIN, "")
open(DEF, "w").write(text[:match.start()] + entry + text[match.end():])
print(f"{PIN} taken off {NET}")
