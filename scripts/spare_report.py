#!/usr/bin/env python3
"""Spare-cell groups of a placed or routed level: count, area, ties, used spares and reach of the free ones."""
import argparse
import re
import sys
from collections import defaultdict

KINDS = {
    "flop": 2, "gate": 1, "nand": 2, "nor": 2, "inv": 2, "ao": 1, "oa": 1,
    "xor": 1, "mux": 1, "buf": 1, "delay": 1, "tiehi": 1, "tielo": 1,
}
SPARE = re.compile(r"^spare_(.+?)_(flop|gate|nand|nor|inv|ao|oa|xor|mux|buf|delay|tiehi|tielo)(\d+)$")
# Pins that are wired to something other than the group's low net
WIRED = {"flop": {"CLK", "SE", "SI"}}
REGISTER = re.compile(r"^(SDFH|DFF)")
FILL = re.compile(r"^(FILLER|DECAP)")


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name = words[1] if words[0] == "MACRO" else "site:" + words[1]
                    masters[name] = {"size": (0.0, 0.0), "inputs": set(), "outputs": set(), "class": ""}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "INPUT":
                    masters[name]["inputs"].add(pin)
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def read_def(path):
    units = 1000
    components = {}
    nets = {}
    rows = []
    section = None
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+)", text, re.M):
        site, x, y, count_x, count_y = match.groups()
        rows.append((site, int(x), int(y), int(count_x) * int(count_y)))
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in body.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, status, int(x), int(y), orient)
        elif entry.strip():
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                components[match.group(1).replace("\\", "")] = (match.group(2), "UNPLACED", 0, 0, "N")
    start = text.find("\nNETS")
    body = text[start:text.index("END NETS", start)]
    for entry in body.split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    return units, rows, components, nets


# Clock gate or port that drives a net, through the tree's buffers and inverters
def clock_gate(net, nets, pin_net, components, masters):
    for _ in range(32):
        ports = [pin for inst, pin in nets.get(net, []) if inst == "PIN"]
        if ports:
            return "port " + ports[0]
        drivers = [(inst, pin) for inst, pin in nets.get(net, [])
                   if inst in components and pin in masters.get(components[inst][0], {}).get("outputs", ())]
        if len(drivers) != 1:
            return None
        inst, pin = drivers[0]
        master = components[inst][0]
        if master.startswith("ICG"):
            return inst
        if not re.match(r"^(BUF|INV)", master):
            return None
        net = pin_net.get((inst, "A"))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, required=True, help="farthest register from a spare of every kind (um)")
    parser.add_argument("--level", default="")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    units, rows, components, nets = read_def(args.def_file)
    faults = []

    core = 0.0
    row_boxes = []
    for site, x, y, count in rows:
        width, height = masters["site:" + site]["size"]
        core += count * width * height
        row_boxes.append((x / units, y / units, x / units + count * width, y / units + height))

    # GROUPS
    groups = defaultdict(lambda: defaultdict(list))
    spare_area = 0.0
    cell_area = 0.0
    macro_area = 0.0
    instances = 0
    for name, (master, status, x, y, orient) in components.items():
        size = masters.get(master, {}).get("size")
        if size is None:
            faults.append(f"{name}: no LEF for {master}")
            continue
        area = size[0] * size[1]
        if masters[master]["class"] == "BLOCK":
            # Only the part of a macro that covers rows takes row area
            left, bottom = x / units, y / units
            width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
            for row_left, row_bottom, row_right, row_top in row_boxes:
                overlap_x = min(left + width, row_right) - max(left, row_left)
                overlap_y = min(bottom + height, row_top) - max(bottom, row_bottom)
                if overlap_x > 0 and overlap_y > 0:
                    macro_area += overlap_x * overlap_y
            continue
        if FILL.match(master):
            continue
        instances += 1
        cell_area += area
        match = SPARE.match(name)
        if not match:
            continue
        group, kind, _ = match.groups()
        spare_area += area
        centre = (x / units + size[0] / 2, y / units + size[1] / 2)
        groups[group][kind].append((name, master, status, centre))
        if status not in ("FIXED", "FIRM"):
            faults.append(f"{name} is {status}, not fixed")

    spares = sum(len(members) for kinds in groups.values() for members in kinds.values())
    if not groups:
        faults.append("no spare groups")
    for group, kinds in sorted(groups.items()):
        for kind, count in KINDS.items():
            if len(kinds.get(kind, [])) != count:
                faults.append(f"group {group}: {len(kinds.get(kind, []))} {kind} cells, {count} planned")

    # TIES
    # Every input of a free spare is on its group's low net, driven by the
    # group's own TIELO, but for the flops' clock, scan enable and scan
    # input. A spare that a change has taken has every input off that net, and
    # its output on a net of its own. A flop's clock comes from a design clock
    # gate in either case.
    free_flops = 0
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net
    used = {}
    for group, kinds in groups.items():
        low = f"spare_{group}_low"
        tie = kinds.get("tielo", [[None]])[0][0]
        if low not in nets or (tie, "L") not in nets[low]:
            faults.append(f"group {group}: {low} is not driven by its TIELO")
        for kind, members in kinds.items():
            for name, master, _, centre in members:
                inputs = [pin for pin in sorted(masters[master]["inputs"]) if pin not in WIRED.get(kind, set())]
                tied = [pin for pin in inputs if pin_net.get((name, pin)) == low]
                if kind in ("tiehi", "tielo") or len(tied) == len(inputs):
                    pass
                elif tied:
                    faults.append(f"{name} is partly used: {', '.join(tied)} still on {low}")
                else:
                    used[name] = (group, kind, master, centre, inputs)
                if kind == "flop":
                    gate = clock_gate(pin_net.get((name, "CLK")), nets, pin_net, components, masters)
                    if gate is None or gate.startswith("spare_"):
                        faults.append(f"{name}/CLK is not behind a design clock gate or a clock port")
                    elif gate.startswith("port "):
                        free_flops += 1

    # USED SPARES
    # Distance from each used spare to the other cells on its signal nets
    def centre_of(inst):
        master, _, x, y, _ = components[inst]
        width, height = masters.get(master, {}).get("size", (0.0, 0.0))
        return (x / units + width / 2, y / units + height / 2)

    used_lines = []
    for name, (group, kind, master, centre, inputs) in sorted(used.items()):
        pins = inputs + sorted(masters[master]["outputs"])
        parts = []
        for pin in pins:
            net = pin_net.get((name, pin))
            others = [inst for inst, _ in nets.get(net, []) if inst not in (name, "PIN") and inst in components]
            ports = [other for inst, other in nets.get(net, []) if inst == "PIN"]
            if not others and not ports:
                faults.append(f"used spare {name}/{pin} is on {net or 'no net'}, which reaches no other cell")
                continue
            distance = max((abs(centre[0] - cx) + abs(centre[1] - cy) for cx, cy in map(centre_of, others)),
                           default=0.0)
            parts.append(f"{pin} {net} ({len(others)} cells, farthest {distance:.1f} um)")
        used_lines.append(f"    {name:<22} {master:<22} " + "; ".join(parts))

    # REACH
    # Only free spares count, since a used one is no longer at hand.
    registers = [(name, x / units, y / units) for name, (master, _, x, y, _) in components.items()
                 if REGISTER.match(master) and not SPARE.match(name)]
    reach = {}
    for kind in KINDS:
        points = [member[3] for kinds in groups.values() for member in kinds.get(kind, []) if member[0] not in used]
        farthest = (0.0, "")
        for name, x, y in registers:
            distance = min((abs(x - px) + abs(y - py) for px, py in points), default=float("inf"))
            if distance > farthest[0]:
                farthest = (distance, name)
        reach[kind] = farthest
        if farthest[0] > args.reach:
            faults.append(f"register {farthest[1]} is {farthest[0]:.1f} um from the nearest spare {kind}, over {args.reach} um")

    # REPORT
    print(f"Spare cells of {args.level or args.def_file}")
    print(f"  groups                     {len(groups)}")
    print(f"  cells                      {spares} ({100.0 * spares / max(instances, 1):.2f}% of {instances} instances without fill)")
    print(f"  area                       {spare_area:.1f} um2 ({100.0 * spare_area / core:.2f}% of the {core:.0f} um2 of rows)")
    free = core - macro_area
    print(f"  utilization                {100.0 * cell_area / free:.2f}% with spares, "
          f"{100.0 * (cell_area - spare_area) / free:.2f}% without")
    print(f"  spare flops with no gate   {free_flops}")
    print(f"  registers                  {len(registers)}")
    print(f"  used spares                {len(used)}")
    for line in used_lines:
        print(line)
    print("  farthest register from a free spare of each kind (Manhattan, um):")
    for kind, (distance, name) in reach.items():
        print(f"    {kind:<10} {distance:6.1f}  {name}")
    print("  groups (span of the cells' centres, um, and cells used of each kind):")
    for group, kinds in sorted(groups.items()):
        xs = [member[3][0] for members in kinds.values() for member in members]
        ys = [member[3][1] for members in kinds.values() for member in members]
        taken = [f"{kind} {sum(member[0] in used for member in members)} of {len(members)}"
                 for kind, members in sorted(kinds.items()) if any(member[0] in used for member in members)]
        print(f"    {group:<14} ({min(xs):6.1f}, {min(ys):6.1f}) to ({max(xs):6.1f}, {max(ys):6.1f})"
              + (f"  used: {', '.join(taken)}" if taken else "  all free"))
    for fault in faults:
        print(f"FAULT: {fault}")
    print(f"Spare faults {len(faults)}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
