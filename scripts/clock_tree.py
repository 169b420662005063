#!/usr/bin/env python3
import argparse
import os
import re
import sys

from power import kind_of

CLOCKS = ("core_clk", "axi_clk")
CORNERS = ("SS", "FF")
LOADS = (("workload", "full"), ("quarter", "quarter"), ("idle", "idle"))
SINK_KINDS = ("register", "sram", "tile")
UNITS = ("u_rx_ingress", "u_dispatch", "u_win_repeater", "u_lookup_xbar", "u_retire", "u_counters", "u_cfg_ctrl",
         "u_mbist", "u_axi_regs", "reset logic")
RESET_NAMES = ("u_reset_sync", "tile_reset_stage", "tile_rst_n", "core_in_reset")
PARTS = (("root", "root to gates"), ("gate", "gates"), ("below", "gate to flops"))

FACTS = {
    "PARASITICS": re.compile(r"PARASITICS (extracted|global_routing|placement)$"),
    "CELL": re.compile(r"CELL (\S+) (\S+) (\S+) (\d+) (root|gate|below) (\S+)$"),
    "SINK": re.compile(r"SINK (\S+) (register|sram|tile) (\S+) (\d+) (\S+)$"),
    "OTHER": re.compile(r"OTHER (\S+) (\S+) (\S+)$"),
    "UNLOADED": re.compile(r"UNLOADED (\S+) (\S+)$"),
    "SPARE_GATE": re.compile(r"SPARE_GATE (\S+) (\S+)$"),
    "ARRIVAL": re.compile(r"ARRIVAL (SS|FF) (\S+) (-?[0-9.]+)$"),
    "PORT_REGISTER": re.compile(r"PORT_REGISTER (\S+)$"),
    "WIRE": re.compile(r"WIRE (routed|guides|estimate) (\S+) (above|below) (\S+) ([0-9.]+)$"),
    "TRUNK": re.compile(r"TRUNK (?:(none)|(\S+) (\S+) (-?[0-9.]+) (-?[0-9.]+))$"),
    "TRUNK_ARRIVAL": re.compile(r"TRUNK_ARRIVAL (SS|FF) (\S+) (-?[0-9.]+)$"),
    "HOLD": re.compile(r"HOLD (total|receive) (\d+)$"),
    "END": re.compile(r"END$"),
}
REQUIRED = ("PARASITICS", "CELL", "SINK", "ARRIVAL", "PORT_REGISTER", "WIRE", "TRUNK", "HOLD", "END")


class Failure(Exception):
    pass


def read_facts(path):
    if not os.path.exists(path):
        raise Failure(f"{path}: no output from the layout tool")
    facts = {key: [] for key in FACTS}
    for number, line in enumerate(open(path), 1):
        # Names come escaped from the database, as g_bank\\[0\\], and plain from timing
        line = line.rstrip("\n").replace("\\", "")
        match = FACTS.get(line.split(" ", 1)[0])
        match = match and match.fullmatch(line)
        if not match:
            raise Failure(f"{path}:{number}: unparsed line: {line}")
        facts[line.split(" ", 1)[0]].append(match.groups())
    missing = [key for key in REQUIRED if not facts[key]]
    if missing:
        raise Failure(f"{path}: no {', '.join(missing)} lines")
    return facts


def unit_of(name):
    head = name.split(".")[0].split("/")[0].split("$")[0]
    if head.startswith("spare_"):
        return "spare cells"
    if not head.startswith("g_bank"):
        head = re.sub(r"\[\d+\]$", "", head)
    return "reset logic" if head in RESET_NAMES else head


def spread(values):
    return min(values), sum(values) / len(values), max(values)


# INSERTION DELAY

def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def unit_order(unit):
    if unit.startswith("g_bank"):
        return (UNITS.index("u_lookup_xbar"), 1, natural(unit))
    if unit in UNITS:
        return (UNITS.index(unit), 0, [])
    return (len(UNITS), 0, natural(unit))


def insertion_rows(facts):
    arrivals = {corner: {} for corner in CORNERS}
    for corner, pin, value in facts["ARRIVAL"]:
        arrivals[corner][pin] = float(value)
    sinks = []
    for clock, kind, pin, depth, gate in facts["SINK"]:
        for corner in CORNERS:
            if pin not in arrivals[corner]:
                raise Failure(f"no clock arrival at {pin} at {corner}")
        sinks.append((clock, kind, pin, int(depth), None if gate == "-" else gate))

    groups = []

    def group(clock, unit, label, pins, required=True):
        if not pins:
            if required:
                raise Failure(f"{clock} {unit} {label}: no sinks")
            return
        figures = [spread([arrivals[corner][pin] for pin in pins]) for corner in CORNERS]
        groups.append((clock, unit, label, len(pins), figures))

    for clock in CLOCKS:
        mine = [sink for sink in sinks if sink[0] == clock]
        for pin in sorted(pin for _, kind, pin, _, _ in mine if kind == "tile"):
            group(clock, "tiles", pin, [pin])
        banks = {}
        for _, kind, pin, _, _ in mine:
            if kind == "sram":
                banks.setdefault(pin.split(".")[0], []).append(pin)
        for bank in sorted(banks, key=unit_order):
            group(clock, bank, "SRAMs", banks[bank])

        registers = [sink for sink in mine if sink[1] == "register"]
        if not registers:
            continue
        gates, free = {}, {}
        for _, _, pin, _, gate in registers:
            if gate:
                gates.setdefault(gate, []).append(pin)
            else:
                free.setdefault(unit_of(pin), []).append(pin)
        for unit in sorted(set(free) | {unit_of(gate) for gate in gates}, key=unit_order):
            if unit in free:
                group(clock, unit, "free registers", free[unit])
            else:
                groups.append((clock, unit, "free registers", 0, None))
            for gate in sorted((gate for gate in gates if unit_of(gate) == unit), key=natural):
                group(clock, unit, "gate " + gate[len(unit) + 1:] if gate.startswith(unit + ".") else gate, gates[gate])
        pins = [pin for _, _, pin, _, _ in registers if pin.startswith("u_rx_ingress.pin_")]
        group(clock, "u_rx_ingress", "receive pin registers", pins, clock == "core_clk")
        ports = {pin for (pin,) in facts["PORT_REGISTER"]}
        group(clock, "top", "port registers", [pin for _, _, pin, _, _ in registers if pin in ports])
        group(clock, "top", "all registers", [pin for _, _, pin, _, _ in registers])

    present = {unit_of(pin) for clock, kind, pin, _, _ in sinks if kind == "register"}
    present |= {unit_of(gate) for _, _, _, _, gate in sinks if gate}
    banks = {pin.split(".")[0] for _, kind, pin, _, _ in sinks if kind == "sram"}
    for unit in UNITS + tuple(sorted(banks)):
        if unit not in present:
            raise Failure(f"no registers of {unit}")
    if not banks or not any(kind == "tile" for _, kind, _, _, _ in sinks):
        raise Failure("no SRAM or tile clock pins on the clock network")
    return sinks, groups


def insertion_table(groups):
    lines = ["INSERTION DELAY (ps, midway between early and late)",
             f"{'clock':<9} {'unit':<15} {'sinks':<46} {'count':>5}  {'SS min':>7} {'mean':>7} {'max':>7}  "
             f"{'FF min':>7} {'mean':>7} {'max':>7}"]
    for clock, unit, label, count, figures in groups:
        text = "  ".join(" ".join(f"{value:7.1f}" for value in corner) for corner in figures) if figures else "   none"
        lines.append(f"{clock:<9} {unit:<15} {label:<46} {count:>5}  {text}")
    return lines


# STRUCTURE

def tree_table(facts, sinks):
    cells = [(clock, name, master, int(depth), part, gate) for clock, name, master, depth, part, gate in facts["CELL"]]
    lines = ["TREE", f"{'':<34} " + " ".join(f"{clock:>9}" for clock in CLOCKS)]

    def row(label, count):
        lines.append(f"{label:<34} " + " ".join(f"{count(clock):>9}" for clock in CLOCKS))

    for part, label in (("root", "buffers above the gates"), ("below", "buffers below the gates"),
                        ("gate", "clock gates")):
        row(label, lambda clock, part=part: sum(1 for cell in cells if cell[0] == clock and cell[4] == part))
    for kind in SINK_KINDS:
        row(f"{kind} sinks", lambda clock, kind=kind: sum(1 for sink in sinks if sink[0] == clock and sink[1] == kind))
    row("other loads", lambda clock: sum(1 for other in facts["OTHER"] if other[0] == clock))
    row("nets without a load", lambda clock: sum(1 for net in facts["UNLOADED"] if net[0] == clock))

    lines += ["", "cells by master"]
    for master in sorted({cell[2] for cell in cells}):
        for part in ("root", "gate", "below"):
            if any(cell[2] == master and cell[4] == part for cell in cells):
                row(f"  {master} {part}",
                    lambda clock, master=master, part=part:
                    sum(1 for cell in cells if cell[0] == clock and cell[2] == master and cell[4] == part))

    lines += ["", "cells by depth (levels from the port)"]
    for depth in range(1, max(cell[3] for cell in cells) + 1):
        row(f"  {depth}", lambda clock, depth=depth: sum(1 for cell in cells if cell[0] == clock and cell[3] == depth))

    lines += ["", "sinks by depth"]
    header = "  ".join(f"{clock + ' ' + kind:>17}" for clock in CLOCKS for kind in SINK_KINDS)
    lines.append(f"{'depth':<8}{header}")
    for depth in sorted({sink[3] for sink in sinks}):
        counts = [sum(1 for sink in sinks if sink[0] == clock and sink[1] == kind and sink[3] == depth)
                  for clock in CLOCKS for kind in SINK_KINDS]
        lines.append(f"{depth:<8}" + "  ".join(f"{count:>17}" for count in counts))
    for clock, pin, master in facts["OTHER"]:
        lines.append(f"other load of {clock}: {pin} ({master})")
    for clock, net in facts["UNLOADED"]:
        lines.append(f"net of {clock} without a load: {net}")
    return cells, lines


def wire_table(facts):
    sources = {source for source, *_ in facts["WIRE"]}
    if len(sources) != 1:
        raise Failure(f"clock wire from more than one source: {', '.join(sorted(sources))}")
    source = sources.pop()
    lengths = {}
    for _, clock, part, layer, length in facts["WIRE"]:
        lengths[(clock, part, layer)] = lengths.get((clock, part, layer), 0.0) + float(length)
    columns = [(clock, part) for clock in CLOCKS for part in ("above", "below")]
    title = {"routed": "routed wires", "guides": "global-route guides",
             "estimate": "estimate, half-perimeter of each net"}[source]
    lines = [f"CLOCK WIRE (um, {title})",
             f"{'layer':<8} " + " ".join(f"{clock + ' ' + part:>16}" for clock, part in columns) + f" {'total':>10}"]
    layers = [] if source == "estimate" else sorted({layer for _, _, layer in lengths}, key=natural)
    for layer in layers + ["total"]:
        values = [sum(value for (clock, part, each), value in lengths.items()
                      if (clock, part) == column and layer in (each, "total")) for column in columns]
        label = "all" if source == "estimate" else layer
        lines.append(f"{label:<8} " + " ".join(f"{value:16.1f}" for value in values) + f" {sum(values):10.1f}")
    lines.append("Above means nets between the port and the gates, below nets behind a gate.")
    return lines


def trunk_lines(facts):
    lines = ["CLOCK TRUNKS AND TAPS"]
    found = [entry for entry in facts["TRUNK"] if entry[0] is None]
    if not found:
        return lines + ["none in this layout"]
    arrivals = {}
    for corner, pin, value in facts["TRUNK_ARRIVAL"]:
        arrivals.setdefault(pin.rsplit("/", 1)[0], {})[corner] = float(value)
    lines.append(f"{'instance':<40} {'master':<24} {'x um':>9} {'y um':>9} {'SS ps':>8} {'FF ps':>8}")
    for _, name, master, x, y in found:
        if set(arrivals.get(name, {})) != set(CORNERS):
            raise Failure(f"no arrival at the output of {name}")
        lines.append(f"{name:<40} {master:<24} {float(x):9.3f} {float(y):9.3f} "
                     f"{arrivals[name]['SS']:8.1f} {arrivals[name]['FF']:8.1f}")
    return lines


def hold_lines(facts):
    counts = dict(facts["HOLD"])
    if set(counts) != {"total", "receive"}:
        raise Failure("hold cell count incomplete")
    total, receive = int(counts["total"]), int(counts["receive"])
    return ["HOLD CELLS", f"{'instances named hold*':<34} {total:>9}",
            f"{'on the receive bus':<34} {receive:>9}", f"{'elsewhere':<34} {total - receive:>9}"]


# CLOCK POWER

def table_clock(path):
    """Clock column of the top's own cells at each load, from a generated power table."""
    if not os.path.exists(path):
        raise Failure(f"{path}: no power table to compare with")
    rows = re.findall(r"\* - (Full load|Quarter rate|Idle)\s+- Top's own cells\s+- ([0-9.]+)", open(path).read())
    figures = {load: float(value) for load, value in rows}
    if set(figures) != {"Full load", "Quarter rate", "Idle"}:
        raise Failure(f"{path}: no Clock figures of the top's own cells")
    return [figures["Full load"], figures["Quarter rate"], figures["Idle"]]


def power_lines(folder, period, table, cells, spares):
    network = {name: (clock, part) for clock, name, master, depth, part, gate in cells}
    network.update((name, ("spare", "gate")) for name, master in spares)
    power, named = {}, set()
    for position, (run, _) in enumerate(LOADS):
        path = os.path.join(folder, f"instances_{run}.tsv")
        if not os.path.exists(path):
            raise Failure(f"{path}: missing")
        for line in open(path):
            name, rest = line.split("\t", 1)
            if "/" in name:
                continue
            fields = rest.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise Failure(f"{path}: unparsed line: {line.strip()}")
            if kind_of(name, fields[0]) == "clock":
                named.add(name)
            elif name not in network:
                continue
            power.setdefault(name, [0.0] * 3)[position] = sum(float(value) for value in fields[1:]) * 1e3
    absent = sorted(set(network) - set(power))
    if absent:
        raise Failure(f"{folder}: {len(absent)} clock cells are not in the power runs, {absent[0]} first")

    def total(names):
        return [sum(power[name][position] for name in names) for position in range(3)]

    def row(label, names):
        return f"{label:<34} {len(names):>6} " + " ".join(f"{value:8.4f}" for value in total(names))

    lines = [f"CLOCK POWER OF THE TOP'S OWN CELLS (mW, TT, {period} ps)",
             f"{'':<34} {'cells':>6} " + " ".join(f"{label:>8}" for _, label in LOADS)]
    for clock in CLOCKS:
        for part, label in PARTS:
            lines.append(row(f"{clock} {label}", [name for name, key in network.items() if key == (clock, part)]))
    lines.append(row("spare gates", [name for name, key in network.items() if key[0] == "spare"]))
    lines.append(row("total", list(network)))
    lines.append(f"{'Clock column of the power table':<34} {'':>6} " + " ".join(f"{value:8.2f}" for value in table))
    if all(abs(ours - theirs) < 0.005 for ours, theirs in zip(total(network), table)):
        lines.append("The split agrees with the Clock column of the power table.")
        return lines

    # The table takes clock cells by name, so the difference is the cells that
    # one definition has and the other has not.
    off = sorted(named - set(network))
    extra = sorted(set(network) - named)
    prefixes = {}
    for name in extra:
        prefix = re.sub(r"(_?\d+)+$", "", name.split(".")[0])
        prefixes[prefix] = prefixes.get(prefix, 0) + 1
    lines += ["The split differs from the Clock column of the power table. The table counts every clock gate and",
              "every cell with a clock cell's name, while the split counts the cells met on the walk from the",
              "clock ports, whatever their names.",
              row("by the table's names", sorted(named)),
              row("named, not on the clock nets", off),
              row("on the clock nets, not named", extra)]
    if prefixes:
        lines.append("The cells on the clock nets without a clock name are " +
                     ", ".join(f"{number} {prefix}" for prefix, number in sorted(prefixes.items())) + ".")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--facts", required=True, help="lines written by clock_tree.tcl")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--power", action="append", default=[], metavar="PERIOD=FOLDER",
                        help="per-instance power runs of one core period")
    parser.add_argument("--table", action="append", default=[], metavar="PERIOD=RST",
                        help="generated power table of the same period")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    lines = []
    try:
        facts = read_facts(options.facts)
        parasitics = {"extracted": "extracted parasitics", "global_routing": "parasitics estimated from global routes",
                      "placement": "parasitics estimated from placement"}[facts["PARASITICS"][0][0]]
        sinks, groups = insertion_rows(facts)
        cells, tree = tree_table(facts, sinks)
        lines += [f"Clock tree of prs_top at {options.stage}, timed at SS and FF with {parasitics}", ""]
        lines += insertion_table(groups) + [""] + tree + [""] + wire_table(facts)
        lines += [""] + trunk_lines(facts) + [""] + hold_lines(facts)

        tables = dict(item.split("=", 1) for item in options.table)
        measured = 0
        for period, folder in (item.split("=", 1) for item in options.power):
            lines.append("")
            if not os.path.isdir(folder):
                lines.append(f"Clock power at {period} ps not measured: no power runs in {folder}")
                continue
            if period not in tables:
                raise Failure(f"no power table given for {period} ps")
            lines += power_lines(folder, period, table_clock(tables[period]), cells, facts["SPARE_GATE"])
            measured += 1
        if not measured:
            raise Failure("clock power not measured at any period")
    except Failure as failure:
        lines += ["", f"FAIL: {failure}"]
        status = 1
    else:
        lines += ["", "PASS"]
        status = 0
    with open(options.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
