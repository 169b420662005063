#!/usr/bin/env python3
import sys

CHAINS = "build/prs_tile/5_gpl.chains"
MOVED = 12

rows = [line.rstrip("\n").split("\t") for line in open(CHAINS)]
if any(len(row) != 3 or not row[0].isdigit() for row in rows):
    sys.exit(f"{sys.argv[0]}: {CHAINS} holds a line that is not CHAIN, POSITION, FLOP")
first = [row for row in rows if row[0] == "0"]
second = [row for row in rows if row[0] == "1"]
if len(second) <= MOVED or not first:
    sys.exit(f"{sys.argv[0]}: chains 0 and 1 are not in {CHAINS}")
# The last flops of chain 1 go to the end of chain 0
for position, row in enumerate(second[-MOVED:], start=len(first)):
    row[0], row[1] = "0", str(position)
rows.sort(key=lambda row: (int(row[0]), int(row[1])))
with open(CHAINS, "w") as out:
    out.writelines("\t".join(row) + "\n" for row in rows)
print(f"chain 0 now {len(first) + MOVED} flops, chain 1 {len(second) - MOVED}")
