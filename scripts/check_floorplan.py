#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

# TARGETS
TILE_ASPECT = 5.0 / 3.0
TILE_DIE_AREA_MAX = 5550.0        # um2
TILE_UTILIZATION_MAX = 52.0       # after routing; placement must stay at or below it
TILE_UTILIZATION_MIN = 40.0
TILE_PINS_MIN = 1300
TILE_PIN_LAYERS = {"M3", "M5"}
TILE_M6_FREE_SHARE = 1.0 / 3.0
TILE_CHAINS = 8
CHANNEL_MAX_UM = 12.0
TOP_CORE_CHAINS = {8, 9, 10}
TOP_AXI_CHAIN = 11
LAYER_LIMIT = {"prs_tile": "M6", "prs_top": "M7"}
WEST_PORTS = ("rx_", "clk", "rst_n")
EAST_PORTS = ("hv", "s_axi_", "scan_", "test_mode", "mbist_")

# Each bank, west to east: match0, match1, match2, action, in pairs whose pin
# edges face a logic column between them
BANK_ORIENTS = ["FN", "N", "FN", "N"]

ORIENT_NORTH = {"west": "N", "east": "N"}
ORIENT_SOUTH = {"west": "FS", "east": "FS"}

failures = []


def fail(message):
    failures.append(message)
    print("FAIL  " + message)


def passed(message):
    print("pass  " + message)


def check(condition, message):
    if condition:
        passed(message)
    else:
        fail(message)


# DEF READING
def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"units": units, "die": die, "components": [], "pins": {}, "rows": [], "blockages": []}

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"].append((name, master, int(x) / units, int(y) / units, orient))

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match or "+ SPECIAL" in entry:
            continue
        name = match.group(1)
        layer = re.search(r"LAYER (\S+)", entry)
        rect = re.search(r"LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not (layer and rect and place):
            design["pins"][name] = None
            continue
        x0, y0, x1, y1 = (int(v) for v in rect.groups())
        px, py = int(place.group(1)), int(place.group(2))
        box = [(px + min(x0, x1)) / units, (py + min(y0, y1)) / units,
               (px + max(x0, x1)) / units, (py + max(y0, y1)) / units]
        design["pins"][name] = (layer.group(1), box)

    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        design["rows"].append((match.group(1), int(match.group(4)) * int(match.group(5)), int(match.group(6)) / units))

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for match in re.finditer(r"LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            layer = match.group(1)
            box = [int(v) / units for v in match.groups()[1:]]
            design["blockages"].append((layer, box))
    return design


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^\s*END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            cls = re.search(r"CLASS (\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), cls.group(1) if cls else "")
        for match in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            sizes["site:" + match.group(1)] = (float(size.group(1)), float(size.group(2)), "SITE")
    return sizes


def read_chains(path):
    chains = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 3 and fields[0].isdigit():
            chains.setdefault(int(fields[0]), []).append(fields[2])
    return chains


def routing_limit(settings):
    match = re.search(r"set_routing_layers\s+-signal\s+\S+-(M\d)", open(settings).read())
    return match.group(1) if match else None


def union_height(boxes):
    spans = sorted((b[1], b[3]) for b in boxes)
    total, current = 0.0, None
    for low, high in spans:
        if current and low <= current[1]:
            current[1] = max(current[1], high)
        else:
            if current:
                total += current[1] - current[0]
            current = [low, high]
    if current:
        total += current[1] - current[0]
    return total


# TILE
def check_tile(design, sizes, chains, settings):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    check(abs(width / height - TILE_ASPECT) / TILE_ASPECT < 0.01,
          f"tile aspect {width:.3f} x {height:.3f} um is 5:3 within 1%")
    check(width * height <= TILE_DIE_AREA_MAX,
          f"tile die {width * height:,.1f} um2 is at most {TILE_DIE_AREA_MAX:,.0f} um2")

    core = sum(count * step * sizes["site:" + site][1] for site, count, step in design["rows"])
    cells = 0.0
    unknown = set()
    for name, master, _, _, _ in design["components"]:
        if master not in sizes:
            unknown.add(master)
            continue
        w, h, cls = sizes[master]
        if not master.startswith(("FILLER", "DECAP")):
            cells += w * h
    check(not unknown, f"every cell master has a LEF size ({len(unknown)} unknown)")
    utilization = 100.0 * cells / core if core else 0.0
    check(TILE_UTILIZATION_MIN <= utilization <= TILE_UTILIZATION_MAX,
          f"tile utilization {utilization:.1f}% within {TILE_UTILIZATION_MIN:.0f} to {TILE_UTILIZATION_MAX:.0f}%")

    pins = design["pins"]
    check(len(pins) >= TILE_PINS_MIN, f"tile has {len(pins)} signal pins, at least {TILE_PINS_MIN}")
    unplaced = [n for n, p in pins.items() if p is None]
    check(not unplaced, f"every tile pin is placed ({len(unplaced)} not)")
    wrong_layer = [n for n, p in pins.items() if p and p[0] not in TILE_PIN_LAYERS]
    check(not wrong_layer, f"every tile pin is on M3 or M5 ({len(wrong_layer)} not, e.g. {wrong_layer[:3]})")
    off_edge = [n for n, p in pins.items() if p and p[1][1] > y0 + 1e-3]
    check(not off_edge, f"every tile pin is on the spine edge y = {y0} ({len(off_edge)} not, e.g. {off_edge[:3]})")

    bands = [b for layer, b in design["blockages"] if layer == "M6"]
    full_width = all(b[0] <= x0 + 1e-3 and b[2] >= x1 - 1e-3 for b in bands)
    share = union_height(bands) / height
    check(bands and full_width, f"M6 keep-outs are {len(bands)} bands across the whole tile, parallel to the spine edge")
    check(share >= TILE_M6_FREE_SHARE - 0.01, f"M6 keep-outs cover {100 * share:.1f}% of the tile, at least a third")

    scan_flops = {name for name, master, _, _, _ in design["components"] if master.startswith("SDFH")}
    chained = [f.replace("\\", "") for flops in chains.values() for f in flops]
    check(sorted(chains) == list(range(TILE_CHAINS)), f"tile has chains 0 to {TILE_CHAINS - 1} ({sorted(chains)})")
    lengths = [len(flops) for flops in chains.values()]
    check(lengths and max(lengths) - min(lengths) <= 1, f"tile chain lengths balanced ({min(lengths or [0])} to {max(lengths or [0])})")
    missing = {f.replace("\\", "") for f in scan_flops} - set(chained)
    check(not missing and len(chained) == len(set(chained)),
          f"every tile scan flop is on exactly one chain ({len(missing)} off, {len(chained) - len(set(chained))} twice)")
    check(routing_limit(settings) == LAYER_LIMIT["prs_tile"], f"tile signal routing ends at {LAYER_LIMIT['prs_tile']}")


# TOP
def check_top(design, sizes, chains, settings):
    x0, y0, x1, y1 = design["die"]
    middle = (x0 + x1) / 2
    tiles = [c for c in design["components"] if c[1] == "prs_tile"]
    check(len(tiles) == 8, f"top holds 8 tiles ({len(tiles)})")
    if not tiles:
        return
    tile_w, tile_h = sizes["prs_tile"][0], sizes["prs_tile"][1]
    spine_low = min(c[3] for c in tiles) + tile_h
    spine_high = max(c[3] for c in tiles)
    for name, _, x, y, orient in tiles:
        half = "west" if x + tile_w / 2 < middle else "east"
        row = ORIENT_NORTH if y >= spine_high - 1e-3 else ORIENT_SOUTH
        check(orient == row[half], f"{name} ({half}, {'north' if row is ORIENT_NORTH else 'south'}) is {orient}, expected {row[half]}")

    for row_y in sorted({c[3] for c in tiles}):
        xs = sorted(c[2] for c in tiles if c[3] == row_y)
        gaps = [b - (a + tile_w) for a, b in zip(xs, xs[1:])]
        check(len(xs) == 4 and all(0 <= g <= CHANNEL_MAX_UM for g in gaps),
              f"row at y = {row_y:.2f}: channels {[round(g, 2) for g in gaps]} um, at most {CHANNEL_MAX_UM}")

    columns = sorted({c[2] for c in tiles})
    bank_low, bank_high = columns[1] - CHANNEL_MAX_UM, columns[2] + tile_w + CHANNEL_MAX_UM
    srams = [c for c in design["components"] if c[1].startswith("fakeram")]
    check(len(srams) == 16, f"top holds 16 SRAMs ({len(srams)})")
    outside = [c[0] for c in srams
               if not (bank_low <= c[2] and c[2] + sizes[c[1]][0] <= bank_high
                       and spine_low <= c[3] and c[3] + sizes[c[1]][1] <= spine_high)]
    check(not outside, f"SRAMs lie in the spine over the middle two tile columns ({len(outside)} outside)")
    for bank in range(4):
        members = sorted((c for c in srams if re.match(rf"g_bank\\?\[{bank}\\?\]", c[0])), key=lambda c: c[2])
        orients = [c[4] for c in members]
        check(orients == BANK_ORIENTS, f"bank {bank} SRAMs west to east are {' '.join(orients)}, expected {' '.join(BANK_ORIENTS)}")

    wrong_side = []
    for name, pin in design["pins"].items():
        if pin is None:
            wrong_side.append(name)
            continue
        box = pin[1]
        if name.startswith(WEST_PORTS) and box[0] > x0 + 1e-3:
            wrong_side.append(name)
        if name.startswith(EAST_PORTS) and box[2] < x1 - 1e-3:
            wrong_side.append(name)
    check(not wrong_side, f"receive pins on the west edge, header-vector, AXI and test pins on the east edge ({len(wrong_side)} not, e.g. {wrong_side[:3]})")

    scan_flops = {name.replace("\\", "") for name, master, _, _, _ in design["components"] if master.startswith("SDFH")}
    chained = {f.replace("\\", "") for flops in chains.values() for f in flops}
    check(set(chains) == TOP_CORE_CHAINS | {TOP_AXI_CHAIN}, f"top chains {sorted(chains)} are 8 to 11")
    check(scan_flops == chained, f"every top scan flop is on a chain ({len(scan_flops - chained)} off)")
    # The spare group of the AXI slave's region (spare_axi*) is on axi_clk
    def on_axi_clock(flop):
        return "u_axi_regs" in flop or flop.startswith("spare_axi")
    axi = [f for f in chains.get(TOP_AXI_CHAIN, []) if not on_axi_clock(f)]
    core = [f for n in TOP_CORE_CHAINS for f in chains.get(n, []) if on_axi_clock(f)]
    check(not axi and not core, f"axi_clk flops only on chain {TOP_AXI_CHAIN} ({len(axi)} core flops there, {len(core)} AXI flops elsewhere)")
    check(routing_limit(settings) == LAYER_LIMIT["prs_top"], f"top signal routing ends at {LAYER_LIMIT['prs_top']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", help="placed tile DEF")
    parser.add_argument("--tile-chains")
    parser.add_argument("--top", help="placed top DEF")
    parser.add_argument("--top-chains")
    parser.add_argument("--tile-lef", default="build/prs_tile/views/prs_tile.lef")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = glob.glob(os.path.join(platform, "asap7_tech_*.lef")) + glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += glob.glob(os.path.join(platform, "fakeram*.lef"))
    if args.top:
        lefs.append(args.tile_lef)
    sizes = read_lef_sizes(lefs)

    if not (args.tile or args.top):
        fail("no design given")
    if args.tile:
        check_tile(read_def(args.tile), sizes, read_chains(args.tile_chains), "flow/tile/settings.tcl")
    if args.top:
        check_top(read_def(args.top), sizes, read_chains(args.top_chains), "flow/top/settings.tcl")

    print(f"floorplan check: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
