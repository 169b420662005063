#!/usr/bin/env python3
import argparse
import re
import sys

GROUPS = ["rx", "hv", "axi", "test"]
RUNS = [("SS", "max"), ("FF", "min")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--band", type=float, required=True, help="ps that a view may lie below the top")
    parser.add_argument("logs", nargs="+")
    options = parser.parse_args()
    slacks = {}
    arrivals = []
    for path in options.logs:
        with open(path) as handle:
            text = handle.read()
        for side, corner, group, check, slack in re.findall(
                r"^PORTS (\S+) (\S+) (\S+) (\S+) (\S+)", text, re.M):
            slacks[(side, corner, group, check)] = slack
        arrivals += re.findall(r"^ARRIVAL (.*)$", text, re.M)

    failures = []
    print(f"{'ports':<6} {'corner':<6} {'check':<6} {'layout ps':>10} {'view ps':>9} {'view - layout':>14}")
    for corner, check in RUNS:
        for group in GROUPS:
            figures = [slacks.get((side, corner, group, check), "missing") for side in ("layout", "view")]
            if not all(re.fullmatch(r"-?[0-9.]+", figure) for figure in figures):
                failures.append(f"{group} at {corner}: no figure (layout {figures[0]}, view {figures[1]})")
                continue
            layout, view = (float(figure) for figure in figures)
            name = "setup" if check == "max" else "hold"
            difference = round(view - layout, 1)
            print(f"{group:<6} {corner:<6} {name:<6} {layout:10.1f} {view:9.1f} {difference:14.1f}")
            if difference > 0:
                failures.append(f"{group} {name} at {corner}: the view gives {difference:.1f} ps more than the top")
            elif difference < -options.band:
                failures.append(f"{group} {name} at {corner}: the view gives {-difference:.1f} ps less than the top")

    print("mean arrival at the registers and the reference register's early and late arrival (ps)")
    for line in arrivals:
        print(f"  {line}")
    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print(f"PASS every view slack is at most the top's own and within {options.band:g} ps of it")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
