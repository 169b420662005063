#!/usr/bin/env python3
import re
import sys

DEF = "build/prs_top/5_gpl.def"
SRAM = r"g_bank\\\[1\\\]\.u_bank\.g_match\\\[0\\\]\.u_sram\.u_ram"

# Unmirrored, so its pin edge faces away from the bank's logic column
text = open(DEF).read()
text, count = re.subn(r"^(\s*- " + SRAM + r" fakeram7_256x32 .*?\+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )FN ;",
                      r"\1N ;", text, flags=re.M)
if count != 1:
    sys.exit(f"{sys.argv[0]}: {count} SRAMs g_bank[1] match 0 placed FN in {DEF}")
open(DEF, "w").write(text)
print("g_bank[1] match 0 SRAM turned from FN to N")
