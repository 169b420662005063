#!/usr/bin/env python3
import re
import sys

DEF = "build/prs_top/5_gpl.def"
TILE = r"g_tile\\\[1\\\]\.u_tile"

# Turned by 180 degrees, its pin edge away from the spine
text = open(DEF).read()
text, count = re.subn(r"^(\s*- " + TILE + r" prs_tile \+ FIXED \( -?\d+ -?\d+ \) )N ;", r"\1S ;", text, flags=re.M)
if count != 1:
    sys.exit(f"{sys.argv[0]}: {count} tiles g_tile[1] placed N in {DEF}")
open(DEF, "w").write(text)
print("g_tile[1] turned from N to S")
