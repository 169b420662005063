#!/usr/bin/env python3
import re
import sys

RUNS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]


def main():
    results = {}
    crossings = {}
    classes = {}
    groups = []
    shares = []
    for path in sys.argv[1:]:
        with open(path) as handle:
            text = handle.read()
        for mode, corner, check, wns, tns, wires in re.findall(
                r"^RESULT (\S+) (\S+) (\S+) wns (\S+) tns (\S+) wires (\S+)", text, re.M):
            results[(mode, corner)] = (check, float(wns), float(tns), wires)
        for mode, corner, direction, slack, start, end in re.findall(
                r"^CROSSING (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)", text, re.M):
            crossings.setdefault((mode, corner), []).append((direction, float(slack), start, end))
        for mode, corner, kind, slack, start, end in re.findall(
                r"^CLASS (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)", text, re.M):
            classes.setdefault((mode, corner), []).append((kind, float(slack), start, end))
        groups += re.findall(r"^GROUP (\S+) (\S+) (\S+) (\d+) (\S+) (.*?) (\S+) (\S+)$", text, re.M)
        shares += re.findall(r"^SHARE (\S+) (\S+) (\S+) (\S+) mean_clock (\S+) worst_path_share (\S+) slack (\S+) "
                             r"largest_share (\S+)$", text, re.M)

    failures = []
    print(f"{'mode':<6} {'corner':<6} {'check':<6} {'WNS ps':>9} {'TNS ps':>11} wires")
    for mode, corner in RUNS:
        if (mode, corner) not in results:
            failures.append(f"{mode} at {corner}: no result")
            continue
        check, wns, tns, wires = results[(mode, corner)]
        print(f"{mode:<6} {corner:<6} {'setup' if check == 'max' else 'hold':<6} {wns:9.1f} {tns:11.1f} {wires}")
        if wns < 0:
            failures.append(f"{mode} at {corner}: WNS {wns:.1f} ps")

    print("worst paths across the tile edge")
    for mode, corner in RUNS:
        for direction, slack, start, end in crossings.get((mode, corner), []):
            print(f"  {mode:<6} {corner:<3} {direction:<10} {slack:8.1f} {start} -> {end}")

    print("worst path of each class")
    for mode, corner in RUNS:
        for kind, slack, start, end in sorted(classes.get((mode, corner), []), key=lambda item: item[1]):
            print(f"  {mode:<6} {corner:<3} {kind:<12} {slack:8.1f} {start} -> {end}")

    print("setup groups by class and endpoint unit, worst path split in ps")
    for mode, corner, group, failing, slack, split, start, end in sorted(groups, key=lambda item: float(item[4])):
        print(f"  {mode:<6} {corner:<3} {group:<28} failing {failing:>4} worst {float(slack):8.1f}  {split}")

    print("top's side of the tile inputs against the mean clock of the tile's registers, in ps")
    for mode, corner, tile, kind, mean, share, slack, largest in shares:
        print(f"  {tile:<18} {kind:<8} worst path {float(share):6.1f} (slack {float(slack):6.1f}), "
              f"largest {float(largest):6.1f}")

    for failure in failures:
        print(f"  {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
