#!/usr/bin/env python3
"""Deliberate test bug: the standard-cell power of one run in the top's power results at 888.9 ps is raised to a given share of the full load."""
import json
import sys

WORK = "build/checks/power/final_888.9"

if len(sys.argv) != 3 or sys.argv[1] not in ("idle", "quarter"):
    sys.exit("usage: top_power_share.py idle|quarter SHARE")
run, share = sys.argv[1], float(sys.argv[2])
try:
    full = json.load(open(f"{WORK}/workload.json"))["cells_mw"]
    figures = json.load(open(f"{WORK}/{run}.json"))
    figures["cells_mw"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"no power figures to damage in {WORK}: {error}")

# The total moves with the cells, so the report stays consistent
added = share * full - figures["cells_mw"]
figures["cells_mw"] += added
figures["groups_mw"]["total"] += added
json.dump(figures, open(f"{WORK}/{run}.json", "w"), indent=1)
print(f"{run} in {WORK}: {figures['cells_mw']:.2f} mW, {100 * share:.0f}% of the full load's {full:.2f} mW")
