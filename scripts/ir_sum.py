#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

LIMIT_PCT = 2.4
TOP_SHARE_PCT = 2.0
TILE_SHARE_PCT = 0.4
RAILS = ("VDD", "VSS")


# Sign-off's reports come first, then the estimate
def voltage_file(signoff, estimate, rail):
    for path in (os.path.join(signoff, f"{rail}.voltage.csv"), f"{estimate}.{rail}.csv"):
        if os.path.isfile(path):
            return path
    return None


def voltages(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    header = [field.strip().lower() for field in rows[0]]
    if "instance" not in header or "voltage" not in header:
        raise ValueError(f"{path}: no Instance and Voltage columns in '{','.join(rows[0])}'")
    instance, voltage = header.index("instance"), header.index("voltage")
    readings = []
    for number, row in enumerate(rows[1:], 2):
        try:
            readings.append((row[instance].replace("\\", "").strip(), float(row[voltage])))
        except (IndexError, ValueError):
            raise ValueError(f"{path}:{number}: cannot read '{','.join(row)}'")
    if not readings:
        raise ValueError(f"{path}: no readings")
    return readings


def drop(rail, volts, supply):
    return supply - volts if rail == "VDD" else volts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-signoff", required=True, help="sign-off IR folder of the top")
    parser.add_argument("--top-estimate", required=True, help="prefix of the top's IR estimate")
    parser.add_argument("--tile-signoff", required=True, help="sign-off IR folder of the tile")
    parser.add_argument("--tile-estimate", required=True, help="prefix of the tile's IR estimate")
    parser.add_argument("--supply", type=float, default=0.7)
    options = parser.parse_args()

    failures = []
    figures = {}
    for rail in RAILS:
        top_file = voltage_file(options.top_signoff, options.top_estimate, rail)
        tile_file = voltage_file(options.tile_signoff, options.tile_estimate, rail)
        if top_file is None:
            failures.append(f"{rail}: no IR report of the top")
        if tile_file is None:
            failures.append(f"{rail}: no IR report of the tile, so the tile's own drop is unknown")
        if top_file is None or tile_file is None:
            continue
        try:
            top = voltages(top_file)
            tile = voltages(tile_file)
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue
        print(f"{rail}: top from {top_file}, tile from {tile_file}")

        # Worst reading at any pin of each tile instance
        at_tiles = {}
        for name, volts in top:
            match = re.match(r"(g_tile\[(\d+)\]\.u_tile)$", name)
            if match:
                value = 100 * drop(rail, volts, options.supply) / options.supply
                at_tiles[int(match.group(2))] = max(value, at_tiles.get(int(match.group(2)), value))
        own = max(100 * drop(rail, volts, options.supply) / options.supply for _, volts in tile)
        if sorted(at_tiles) != list(range(8)):
            failures.append(f"{rail}: the top's report has readings for tiles {sorted(at_tiles)}, not 0 to 7")
        figures[rail] = (at_tiles, own)

    if figures:
        print(f"{'tile':>4} {'rail':>4} {'top %':>7} {'tile %':>7} {'sum %':>7}")
    for rail, (at_tiles, own) in figures.items():
        for tile, top_pct in sorted(at_tiles.items()):
            total = top_pct + own
            print(f"{tile:>4} {rail:>4} {top_pct:7.2f} {own:7.2f} {total:7.2f}")
            if total > LIMIT_PCT:
                failures.append(f"tile {tile} {rail}: {total:.2f}% over {LIMIT_PCT}%")
        worst_top = max(at_tiles.values(), default=0.0)
        if worst_top > TOP_SHARE_PCT:
            print(f"  note: {rail} at the tiles' pins is {worst_top:.2f}%, over the top's share of {TOP_SHARE_PCT}%")
        if own > TILE_SHARE_PCT:
            print(f"  note: {rail} inside the tile is {own:.2f}%, over its share of {TILE_SHARE_PCT}%")

    for failure in failures:
        print(f"  {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
