#!/usr/bin/env python3
"""Deliberate test bug: one spare flop of the top's final DEF is left placed rather than fixed."""
import sys

DEF = "build/prs_top/final.def"
SPARE = "spare_axi0_flop0"

text = open(DEF).read()
entry = f"- {SPARE} SDFHx1_ASAP7_75t_R + FIXED "
if text.count(entry) != 1:
    sys.exit(f"{DEF}: {text.count(entry)} fixed entries for {SPARE}, expected one")
text = text.replace(entry, f"- {SPARE} SDFHx1_ASAP7_75t_R + PLACED ")
open(DEF, "w").write(text)
print(f"{SPARE} of {DEF} is now PLACED")
