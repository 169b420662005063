#!/usr/bin/env python3
import re
import sys

DEF = "build/prs_tile/final.def"
CELL = "spare_root0_gate0"

text = open(DEF).read()
text, count = re.subn(r"^(\s*- " + CELL + r" \S+ \+ )FIXED ", r"\1PLACED ", text, flags=re.M)
if count != 1:
    sys.exit(f"{sys.argv[0]}: {count} fixed components {CELL} in {DEF}")
open(DEF, "w").write(text)
print(f"{CELL} is PLACED")
