#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time

import netlist
import simulate

RUNS = ("workload", "quarter", "idle")
IDLE_LIMIT = 0.15
QUARTER_LIMIT = 0.40
UNANNOTATED_LIMIT = 0.05
CELL_GROUPS = ("sequential", "combinational", "clock", "pad")
BENCH = "tb/prs_tb.sv"
SCOPE = "prs_tb/dut"


def timescale_ps(vcd):
    with open(vcd) as handle:
        header = handle.read(4096)
    match = re.search(r"\$timescale\s+(\d+)\s*(ps|ns|fs)\s+\$end", header)
    if not match:
        raise ValueError(f"{vcd}: no timescale in the header")
    return int(match.group(1)) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3}[match.group(2)]


def digest(paths):
    total = hashlib.sha256()
    for path in paths:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def measure(options):
    work = options.work
    os.makedirs(work, exist_ok=True)
    vcd = os.path.join(work, f"{options.run}.vcd")
    files = [options.top_netlist, options.tile_netlist] + options.models + [BENCH]
    inputs = [options.top_netlist, options.tile_netlist, os.environ["TOP_SPEF"], os.environ["TILE_SPEF"]]
    before = digest(inputs)

    # BENCH RUN
    # The stitched scan outputs toggle in functional use on a netlist, which
    # the bench reports, so only its other errors fail the run.
    start = time.time()
    status, log = simulate.run(work, f"sim_{options.run}", files, "prs_tb", libraries=[options.cells],
                               plusargs=[f"+test={options.run}", f"+period_ns={options.period_ps / 1000:.4f}"],
                               vcd=vcd)
    seconds = time.time() - start
    errors = [line for line in re.findall(r"^ERROR .*", log, re.M) if "scan_out is not zero" not in line]
    window = {name: int(value) for name, value in re.findall(r"^FIGURE (load_start_ns|load_end_ns) (\d+)", log, re.M)}
    summary = re.search(r"^windows \d+, delivered \d+.*", log, re.M)
    problems = []
    if status != 0:
        problems.append(f"the simulator exited with {status}")
    if errors:
        problems.append(f"{len(errors)} bench errors besides scan_out, first: {errors[0]}")
    if len(window) != 2 or not summary:
        problems.append("the bench gave no steady window or no summary")
    result = {"run": options.run, "period_ps": options.period_ps, "simulation_s": round(seconds),
              "problems": problems, "inputs": before}
    if not problems:
        print(f"{options.run}: {summary.group(0)}; window {window['load_start_ns']} to {window['load_end_ns']} ns")

        # POWER
        step = timescale_ps(vcd)
        environment = dict(os.environ, RUN=options.run, VCD=vcd, SCOPE=SCOPE, CORE_PERIOD=str(options.period_ps),
                           BEGIN=str(int(window["load_start_ns"] * 1000 / step)),
                           END=str(int(window["load_end_ns"] * 1000 / step)))
        if options.breakdown:
            environment["INSTANCES"] = os.path.join(work, f"instances_{options.run}.tsv")
        report = os.path.join(work, f"power_{options.run}.log")
        start = time.time()
        with open(report, "w") as out:
            status = subprocess.run(shlex.split(options.layout_tool) + [options.script], stdout=out,
                                    stderr=subprocess.STDOUT, env=environment).returncode
        result["power_s"] = round(time.time() - start)
        text = open(report).read()
        groups = {group: float(value) for group, value in
                  re.findall(rf"^POWER {options.run} (\w+) (\S+)", text, re.M)}
        annotated = re.search(r"Annotated (\d+) pin activities", text)
        unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
        if status != 0 or "total" not in groups:
            problems.append(f"no power figures, see {report}")
        else:
            result["groups_mw"] = groups
            result["cells_mw"] = sum(groups.get(group, 0.0) for group in CELL_GROUPS)
            result["annotated_pins"] = int(annotated.group(1)) if annotated else 0
            result["unannotated_pins"] = int(unannotated.group(1)) if unannotated else None
    if not options.keep_vcd and os.path.exists(vcd):
        os.remove(vcd)
    if digest(inputs) != before:
        problems.append("the netlists or SPEF files changed during the run")
    with open(os.path.join(work, f"{options.run}.json"), "w") as out:
        json.dump(result, out, indent=1)
    for problem in problems:
        print(f"  {options.run}: {problem}")
    return 1 if problems else 0


def judge(options):
    failures = []
    results = {}
    for run in RUNS:
        path = os.path.join(options.work, f"{run}.json")
        if not os.path.isfile(path):
            failures.append(f"{run}: no result")
            continue
        results[run] = json.load(open(path))
        failures += [f"{run}: {problem}" for problem in results[run]["problems"]]
        if "cells_mw" not in results[run] and not results[run]["problems"]:
            failures.append(f"{run}: no power figures")

    periods = {figures.get("period_ps") for figures in results.values()}
    if len(periods) > 1 or None in periods:
        failures.append(f"the runs were not all made at one known period: {sorted(map(str, periods))}")

    # A layout written again in the middle of the check would mix two designs
    if len({figures.get("inputs") for figures in results.values()}) > 1:
        failures.append("the netlists or SPEF files changed between the runs")

    if all("cells_mw" in results.get(run, {}) for run in RUNS):
        full = results["workload"]["cells_mw"]
        print(f"{'run':<9} {'cells mW':>9} {'SRAM mW':>8} {'share':>7} {'limit':>6} {'pins':>8}")
        for run, limit in (("workload", None), ("quarter", QUARTER_LIMIT), ("idle", IDLE_LIMIT)):
            figures = results[run]
            share = figures["cells_mw"] / full if full > 0 else float("inf")
            print(f"{run:<9} {figures['cells_mw']:9.2f} {figures['groups_mw'].get('macro', 0.0):8.2f} "
                  f"{100 * share:6.1f}% {'' if limit is None else f'{100 * limit:.0f}%':>6} "
                  f"{figures['annotated_pins']:>8}")
            if limit is not None and share > limit:
                failures.append(f"{run}: {100 * share:.1f}% of full load, over {100 * limit:.0f}%")
            if run in options.reference:
                change = figures["cells_mw"] / options.reference[run] - 1.0
                print(f"{'':<9} {options.reference[run]:9.2f} reference, {100 * change:+.1f}%")
                if abs(change) > options.band:
                    failures.append(f"{run}: {100 * change:+.1f}% against the reference "
                                    f"{options.reference[run]:.2f} mW, outside {100 * options.band:.0f}%")
            missing = figures.get("unannotated_pins")
            if missing is None or figures["annotated_pins"] == 0:
                failures.append(f"{run}: the activity annotation was not reported")
            elif missing > UNANNOTATED_LIMIT * (missing + figures["annotated_pins"]):
                failures.append(f"{run}: {missing} pins took no activity from the dump")
        print("standard-cell power at TT over each run's steady window; SRAMs are shown apart")

    for failure in failures:
        print(f"  {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


TILE_UNITS = (("u_window", "context windows"), ("g_context", "context control and vectors"),
              ("u_key_issue", "key issue"), ("u_result_apply", "result apply"),
              ("u_retire_port", "retire port"))


def gate_outputs(netlist):
    """Clock net at each gate's output, mapped to the gate's instance name."""
    text = open(netlist).read()
    gates = {}
    for name, pins in re.findall(r"^\s*ICG\w+\s+\\?(\S+)\s+\((.*?)\);", text, re.M | re.S):
        output = re.search(r"\.GCLK\((\S+?)\)", pins)
        if output:
            gates[output.group(1)] = name
    return gates


def unit_of(name, tile):
    if not tile:
        return "top " + re.sub(r"\[\d+\]", "", name.split(".")[0])
    for key, unit in TILE_UNITS:
        if key in name:
            return unit
    return "tile root" if re.match(r"(u_root_gate|root_enable|reset_n|credit_returned)", name) else "tile other"


# Clock cells by name: the tree builder's, the top's trunk, taps and delay
# buffers, and the AXI clock's delay buffers
CLOCK_NAMES = ("clkbuf_", "clkload", "clkinv_", "clock_trunk", "clock_tap", "clock_receive", "axi_clock_delay")


def kind_of(name, cell):
    if cell.startswith("ICG") or name.startswith(CLOCK_NAMES):
        return "clock"
    if cell.startswith(("DFF", "SDF", "ASYNC", "DHL", "DLL")):
        return "register"
    if cell.startswith("fakeram"):
        return "sram"
    return "logic"


def instance_sums(options, runs):
    gates = {"tile": gate_outputs(options.tile_netlist), "top": gate_outputs(options.top_netlist)}
    table = {}
    for run in runs:
        sums = table[run] = {}
        for line in open(os.path.join(options.work, f"instances_{run}.tsv")):
            name, cell, internal, switching, leakage = line.rstrip("\n").split("\t")
            power = (float(internal) + float(switching) + float(leakage)) * 1e3
            tile = "/" in name
            local = name.split("/")[-1]
            kind = kind_of(local, cell)
            if kind == "sram":
                unit = cell
            elif local.startswith("clkbuf_"):
                net = re.sub(r"^clkbuf_(leaf_)?(\d+_)*(f_)?", "", local)
                gate = gates["tile" if tile else "top"].get(net)
                unit = unit_of(gate, tile) if gate else ("tile root" if tile else "top clock root")
                if gate and "u_root_gate" in gate:
                    unit = "tile root gate tree"
            elif kind == "clock" and not tile and not cell.startswith("ICG"):
                unit = "top clock root"
            else:
                unit = unit_of(local, tile)
                if not tile and kind == "logic":
                    unit = "top logic"
            sums[(unit, kind)] = sums.get((unit, kind), 0.0) + power
    return table


# BREAKDOWN
# Name prefixes of the cells that placement, repair, hold fixing and clock tree
# synthesis add, by origin
ADDED = (("repair", "placement and repair buffers",
          ("rebuffer", "split", "wire", "load_slew", "max_cap", "max_length", "remap", "input", "output")),
         ("hold", "hold buffers", ("hold",)),
         ("clock tree", "clock tree", ("clkbuf", "clkinv", "clkload", "sram_clock", "axi_clock_delay", "clock_trunk",
                                       "clock_tap", "clock_receive")))
ORIGINS = ("synthesized",) + tuple(key for key, _, _ in ADDED) + ("tie", "other")
ORIGIN_LABELS = dict([("synthesized", "synthesized cells"), ("tie", "tie cells"), ("other", "other added")]
                     + [(key, label) for key, label, _ in ADDED])
CLOCK_PARTS = (("root", "root to gates"), ("gate", "clock gates"), ("below", "gate to flops"),
               ("ungated", "ungated branches"))
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
NET = re.compile(r"\\(\S+)|([^\s,{}]+)")
DECLARATION = re.compile(r"^\s*(input|output)\b\s*(?:\[[^\]]*\])?\s*([^;]*);", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


class Design:
    def __init__(self, path, module, macro_outputs):
        text = open(path).read()
        start = re.search(rf"^module\s+{module}\b", text, re.M)
        if not start:
            raise ValueError(f"{path}: no module {module}")
        body = text[start.start():text.index("endmodule", start.start())]
        self.inputs, self.outputs = set(), set()
        for direction, names in DECLARATION.findall(body):
            target = self.inputs if direction == "input" else self.outputs
            target.update(name.strip().lstrip("\\") for name in names.split(","))
        self.names, self.cells, self.drives, self.reads = [], [], [], []
        self.driver, self.sinks = {}, {}
        for cell, name, pins in INSTANCE.findall(body):
            if cell in KEYWORDS or netlist.is_physical(cell):
                continue
            index = len(self.names)
            self.names.append(name.lstrip("\\"))
            self.cells.append(cell)
            outputs = macro_outputs.get(cell, netlist.CELL_OUTPUTS)
            drives, reads = [], []
            for pin, expression in CONNECTION.findall(pins):
                for escaped, plain in NET.findall(expression):
                    net = escaped or plain
                    if re.match(r"\d", net):
                        continue
                    if pin in outputs:
                        drives.append(net)
                        self.driver[net] = index
                    else:
                        reads.append((pin, net))
                        self.sinks.setdefault(net, []).append((index, pin))
            self.drives.append(drives)
            self.reads.append(reads)


def role(cell):
    if netlist.is_flop(cell) or cell.startswith(("ASYNC", "DHL", "DLL")):
        return "register"
    if cell.startswith("ICG"):
        return "gate"
    if cell.startswith("TIE"):
        return "tie"
    if cell.startswith("fakeram"):
        return "sram"
    if cell == "prs_tile":
        return "tile"
    return "logic"


def named_unit(name, tile):
    """Unit read from an instance name, or None for cells that carry none."""
    if name.startswith("_") or any(name.startswith(prefix) for _, _, prefixes in ADDED for prefix in prefixes):
        return None
    if tile:
        for key, unit in TILE_UNITS:
            if key in name:
                return unit
        return "tile root" if re.match(r"(u_root_gate|root_enable|reset_n|credit_returned)", name) else "tile other"
    head = re.sub(r"\[\d+\]", "", name.split(".")[0])
    return head if head.startswith(("u_", "g_bank")) else "top level"


def majority(votes, fallback):
    if not votes:
        return fallback
    return min(votes.items(), key=lambda item: (-item[1], item[0]))[0]


def classify(design, tile, synthesized):
    """Unit, kind, clock part and origin of every cell of one level, by instance name."""
    roles = [role(cell) for cell in design.cells]
    own = "tile other" if tile else "top level"
    units = [named_unit(name, tile) for name in design.names]
    clock_pins = {"register": "CLK", "gate": "CLK", "sram": "clk", "tile": "clk"}

    # CLOCK NETWORK
    # Buffers and inverters are followed back from every clock pin, through
    # clock gates, to the clock ports.
    clock_nets, clock_cells = set(), set()
    stack = [net for index, reads in enumerate(design.reads) for pin, net in reads
             if pin == clock_pins.get(roles[index])]
    while stack:
        net = stack.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        index = design.driver.get(net)
        if index is None:
            continue
        inputs = [each for pin, each in design.reads[index]]
        if roles[index] == "gate":
            stack += [each for pin, each in design.reads[index] if pin == "CLK"]
        elif roles[index] == "logic" and len(inputs) == 1:
            clock_cells.add(index)
            stack += inputs
    for net in list(clock_nets):
        for index, pin in design.sinks.get(net, ()):
            if roles[index] == "logic" and design.names[index].startswith("clkload"):
                clock_cells.add(index)

    reach = {}

    def reaches_gate(net):
        if net not in reach:
            reach[net] = False
            found = False
            for index, pin in design.sinks.get(net, ()):
                if roles[index] in ("gate", "tile") and pin == clock_pins[roles[index]]:
                    found = True
                elif index in clock_cells:
                    found = any([reaches_gate(each) for each in design.drives[index]]) or found
            reach[net] = found
        return reach[net]

    def gate_above(net):
        while True:
            index = design.driver.get(net)
            if index is None or (roles[index] != "gate" and index not in clock_cells):
                return None
            if roles[index] == "gate":
                return index
            net = design.reads[index][0][1]

    def clocked_units(index):
        votes, stack, seen = {}, list(design.drives[index]), set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for sink, pin in design.sinks.get(net, ()):
                if sink in clock_cells:
                    stack += design.drives[sink]
                elif pin == clock_pins.get(roles[sink]) and units[sink]:
                    votes[units[sink]] = votes.get(units[sink], 0) + 1
        return votes

    parts = {}
    for index in sorted(clock_cells):
        if any(reaches_gate(net) for net in design.drives[index]):
            parts[index], units[index] = "root", "clock root"
        elif gate_above(design.reads[index][0][1]) is not None:
            parts[index] = "below"
            units[index] = units[gate_above(design.reads[index][0][1])]
        else:
            parts[index] = "ungated"
            units[index] = majority(clocked_units(index), "clock root")
    gated = {}
    for index, kind in enumerate(roles):
        if kind == "gate":
            parts[index] = "gate"
        elif kind == "register":
            net = next((net for pin, net in design.reads[index] if pin == "CLK"), None)
            gated[index] = net is not None and gate_above(net) is not None

    # LOGIC WITHOUT A UNIT NAME
    # Votes come from the registers, clock gates and SRAMs that a cell feeds
    # through other logic. Logic that only reaches ports or tiles goes to the
    # registers that drive it instead.

    def walk(index, forward):
        votes, seen = {}, set()
        stack = list(design.drives[index]) if forward else [net for pin, net in design.reads[index]]
        while stack:
            net = stack.pop()
            if net in seen or net in clock_nets:
                continue
            seen.add(net)
            if forward:
                for sink, pin in design.sinks.get(net, ()):
                    if roles[sink] == "logic" and sink not in clock_cells:
                        stack += design.drives[sink]
                    elif roles[sink] in ("register", "gate", "sram") and units[sink]:
                        votes[units[sink]] = votes.get(units[sink], 0) + 1
            else:
                source = design.driver.get(net)
                if source is None:
                    continue
                if roles[source] == "logic" and source not in clock_cells:
                    stack += [each for pin, each in design.reads[source]]
                elif roles[source] in ("register", "sram") and units[source]:
                    votes[units[source]] = votes.get(units[source], 0) + 1
        return votes

    assigned = {"feeds": 0, "driven": 0, "neither": 0}
    for index, kind in enumerate(roles):
        if units[index] is None and kind in ("logic", "tie") and index not in clock_cells:
            units[index] = majority(walk(index, True), None)
            if units[index]:
                assigned["feeds"] += 1
                continue
            units[index] = majority(walk(index, False), None)
            assigned["driven" if units[index] else "neither"] += 1

    cells = {}
    for index, name in enumerate(design.names):
        kind = roles[index]
        if index in clock_cells or kind == "gate":
            kind = "clock"
        elif kind in ("sram", "tile"):
            kind = "macro"
        elif kind != "register":
            kind = "logic"
        detail = parts.get(index, "gated" if gated.get(index) else ("ungated" if index in gated else ""))
        cells[name] = (units[index] or own, kind, detail, origin_of(name, design.cells[index], synthesized))
    return cells, assigned


def origin_of(name, cell, synthesized):
    if name in synthesized:
        return "synthesized"
    if cell.startswith("TIE"):
        return "tie"
    return next((key for key, _, prefixes in ADDED if name.startswith(prefixes)), "other")


def standard_cells(path):
    cells = {}
    for cell, name, pins in INSTANCE.findall(open(path).read()):
        if cell not in KEYWORDS and not netlist.is_physical(cell) and role(cell) not in ("sram", "tile"):
            cells[name.lstrip("\\")] = cell
    return cells


def percent(value, full):
    return f"{100 * value / full:5.1f}%" if full > 0 else "    - "


def figures(values):
    full = values[0]
    return f"{values[0]:8.3f} {values[1]:8.3f} {percent(values[1], full)} {values[2]:8.3f} {percent(values[2], full)}"


def breakdown(options):
    runs = ("workload", "quarter", "idle")
    tile_design = Design(options.tile_netlist, "prs_tile", {})
    top_design = Design(options.top_netlist, "prs_top", {"prs_tile": tile_design.outputs, "fakeram7_256x32": {"rd_out"},
                                                         "fakeram_32x46": {"rd_out"}})
    stages = {"top": [standard_cells(path) for path in options.top_stages],
              "tile": [standard_cells(path) for path in options.tile_stages]}
    levels, assigned = {}, {}
    for level, design in (("top", top_design), ("tile", tile_design)):
        levels[level], assigned[level] = classify(design, level == "tile", stages[level][0])

    # POWER PER GROUP
    # A group is a level, unit, kind, clock part and origin, with one figure per
    # run in mW. Tiles are summed over the eight, and kept apart per tile too.
    groups, spread, counted = {}, {}, {}
    for position, run in enumerate(runs):
        for line in open(os.path.join(options.work, f"instances_{run}.tsv")):
            name, cell, internal, switching, leakage = line.rstrip("\n").split("\t")
            if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            power = (float(internal) + float(switching) + float(leakage)) * 1e3
            holder, slash, local = name.rpartition("/")
            level = "tile" if slash else "top"
            found = levels[level].get(local)
            if found is None:
                raise ValueError(f"{name} is in the power run but not in the {level} netlist")
            key = (level,) + found
            groups.setdefault(key, [0.0] * 3)[position] += power
            if position == 0:
                counted[key] = counted.get(key, 0) + 1
            if slash:
                spread.setdefault(holder, [0.0] * 3)[position] += power
    tiles = len(spread)

    def total(select, scale=1):
        values = [0.0] * 3
        for key, each in groups.items():
            if key[2] != "macro" and select(key):
                values = [value + part / scale for value, part in zip(values, each)]
        return values

    def count(select):
        return sum(number for key, number in counted.items() if key[2] != "macro" and select(key))

    head = f"{'full':>8} {'quarter':>8} {'share':>6} {'idle':>8} {'share':>6}"
    print("Standard-cell power at TT over each run's steady window in mW, with its share of full load.")
    print("Logic and added buffers without a unit name go to the unit owning most of the registers, clock")
    print("gates and SRAMs they feed through other logic, else to that of the registers driving them. Clock")
    print("buffers go to the gate above them or to the flops they clock. Cells assigned by load, by driver")
    print("and by neither: " + ", ".join(f"{level} {assigned[level]['feeds']}, {assigned[level]['driven']} and "
                                   f"{assigned[level]['neither']}" for level in ("top", "tile")) + ".")

    # UNITS AND KINDS
    for level, title in (("top", "TOP'S OWN CELLS"), ("tile", f"TILES, SUM OF {tiles}")):
        print()
        extra = f"  {'per tile':>8} {'quarter':>8} {'idle':>8}" if level == "tile" else ""
        print(f"{title:<28} {'kind':<8} {head}{extra}")
        rows, small = [], [0.0] * 3
        for unit in sorted({key[1] for key in groups if key[0] == level}):
            for kind in ("clock", "register", "logic"):
                values = total(lambda key: key[:3] == (level, unit, kind))
                if max(values) >= 0.02:
                    rows.append((f"{unit:<28} {kind:<8}", values))
                else:
                    small = [a + b for a, b in zip(small, values)]
        if max(small) > 0:
            rows.append((f"{'rows under 0.02 mW':<37}", small))
        rows.append((f"{'total':<37}", total(lambda key: key[0] == level)))
        for label, values in rows:
            extra = "  " + " ".join(f"{value / tiles:8.3f}" for value in values) if level == "tile" else ""
            print(f"{label} {figures(values)}{extra}")
    print(f"{'each tile at full load':<28} " + " ".join(f"{spread[holder][0]:6.3f}" for holder in sorted(spread)))

    # CLOCK NETWORK
    print()
    print(f"{'CLOCK NETWORK':<28} {'cells':>8} {head}")
    for level, label in (("top", "top"), ("tile", "tiles")):
        for part, name in CLOCK_PARTS:
            select = (lambda key, part=part: key[0] == level and key[2] == "clock" and key[3] == part)
            print(f"{label + ' ' + name:<28} {count(select):>8} {figures(total(select))}")
        for state in ("gated", "ungated"):
            select = (lambda key, state=state: key[0] == level and key[2] == "register" and key[3] == state)
            print(f"{label + ' flops, ' + state + ' clock':<28} {count(select):>8} {figures(total(select))}")
    print("Buffers reaching any gate (a tile's clock pin is one) are root to gates. Flop rows are register power.")

    # ORIGIN
    for level, label, paths in (("top", "TOP", options.top_stages), ("tile", "TILE, EACH", options.tile_stages)):
        names = ["synth"] + [os.path.basename(path).split(".")[0].split("_")[-1] for path in paths[1:]]
        print()
        print(f"{label + ' BY ORIGIN':<28} " + " ".join(f"{name:>6}" for name in names) + f" {'final':>6} {head}")
        synthesized = stages[level][0]
        present = {}
        for stage in stages[level]:
            for name, cell in stage.items():
                origin = origin_of(name, cell, synthesized)
                present.setdefault(origin, [0] * len(stages[level]))[stages[level].index(stage)] += 1
        scale = tiles if level == "tile" else 1
        for origin in ORIGINS:
            select = (lambda key, origin=origin: key[0] == level and key[4] == origin)
            numbers = present.get(origin, [0] * len(stages[level]))
            if count(select) or any(numbers):
                print(f"{ORIGIN_LABELS[origin]:<28} " + " ".join(f"{number:>6}" for number in numbers) +
                      f" {count(select) // scale:>6} {figures(total(select, scale))}")
        print(f"{'standard cells placed':<28} " + " ".join(f"{len(stage):>6}" for stage in stages[level]) +
              f" {count(lambda key: key[0] == level) // scale:>6}")
    print("Stage columns count each stage netlist's cells by name, the top's from the ECO's start database.")

    # ADDED BUFFERS BY UNIT
    print()
    classes = ("repair", "hold", "clock tree")
    print(f"{'ADDED BUFFERS BY UNIT':<34} " + " ".join(f"{origin + ' full':>15} {'idle':>7}" for origin in classes))
    small = [0.0] * 6
    for level in ("top", "tile"):
        for unit in sorted({key[1] for key in groups if key[0] == level and key[4] in classes}):
            values = []
            for origin in classes:
                each = total(lambda key, origin=origin: key[:2] == (level, unit) and key[4] == origin)
                values += [each[0], each[2]]
            if unit == "clock root" or max(values) < 0.1:
                small = [a + b for a, b in zip(small, values)]
                continue
            print(f"{('tiles ' if level == 'tile' else 'top ') + unit:<34} " +
                  " ".join(f"{values[i]:15.3f} {values[i + 1]:7.3f}" for i in (0, 2, 4)))
    print(f"{'clock roots and the rest':<34} " + " ".join(f"{small[i]:15.3f} {small[i + 1]:7.3f}" for i in (0, 2, 4)))

    # LARGEST ITEMS
    items = {}
    for key, values in groups.items():
        level, unit, kind, part, origin = key
        if kind == "macro":
            continue
        detail = dict(CLOCK_PARTS).get(part) if kind == "clock" else (origin if kind == "logic" else "")
        label = f"{'tiles' if level == 'tile' else 'top'} {unit} {kind}"
        if detail and detail != "synthesized":
            label += f", {detail}"
        items[label] = [a + b for a, b in zip(items.get(label, [0.0] * 3), values)]
    for title, order in (("LARGEST AT IDLE, NOT SCALING", lambda item: (-item[1][2], -item[1][1], item[0])),
                         ("LARGEST AT FULL LOAD", lambda item: (-item[1][0], item[0]))):
        print()
        print(f"{title:<45} {head}")
        for label, values in sorted(items.items(), key=order)[:10]:
            print(f"{label:<45} {figures(values)}")
    return 0


# SRAM figures for IR, read every cycle and disabled, in mW
IR_READ = {"fakeram7_256x32": 5.0, "fakeram_32x46": 2.0}
IR_DISABLED = 0.2
IR_PERIOD_PS = 941.0
TILES = 8
BANKS = 4
BLOCKS = 64
LOADS = (("workload", "Full load"), ("quarter", "Quarter rate"), ("idle", "Idle"))


def lookup_rate(work, run):
    log = open(os.path.join(work, f"sim_{run}.log")).read()
    lookups = re.search(r"^CHECK cycle \d+: \d+ vectors, \d+ dropped, (\d+) lookups", log, re.M)
    cycles = re.search(r"^windows .*cycles (\d+)", log, re.M)
    return int(lookups.group(1)) / int(cycles.group(1))


def power_table(options):
    runs = [run for run, _ in LOADS]
    table = instance_sums(options, runs)
    counts = {}
    for line in open(os.path.join(options.work, "instances_workload.tsv")):
        cell = line.split("\t")[1]
        if cell in IR_READ:
            counts[cell] = counts.get(cell, 0) + 1
    full_rate = lookup_rate(options.work, "workload")
    rows = {}
    for run in runs:
        sums = table[run]
        parts = {}
        for kind in ("clock", "register", "logic"):
            tile = sum(value for (unit, each), value in sums.items() if each == kind and not unit.startswith("top"))
            top = sum(value for (unit, each), value in sums.items() if each == kind and unit.startswith("top"))
            parts.setdefault("tile", {})[kind] = tile / TILES
            parts.setdefault("top", {})[kind] = top
            parts.setdefault("block", {})[kind] = tile + top
        liberty = sum(value for (unit, kind), value in sums.items() if kind == "sram")
        # The read share of the full-load definition, scaled by the bench's lookup rate
        share = 1.0 if run == "workload" else min(1.0, lookup_rate(options.work, run) / full_rate)
        # The read figures are the specification's at 941 ps and scale with the clock
        scale = IR_PERIOD_PS / options.period_ps
        ir = sum(count * (IR_DISABLED + share * (scale * IR_READ[cell] - IR_DISABLED)) for cell, count in counts.items())
        rows[run] = {"parts": parts, "liberty": liberty, "ir": ir}

    def total(run, part):
        return sum(rows[run]["parts"][part].values())

    lines = [f".. Generated by ``make power-table`` from the power runs of ``make power``; do not edit.", ""]
    lines += [f".. list-table:: Block power at TT with a {options.period_ps:g} ps core clock, in mW",
              "   :header-rows: 1", "",
              "   * - Load", "     - Part", "     - Clock", "     - Register", "     - Logic",
              "     - Total", "     - Against full load"]
    labels = (("tile", "Tile, each"), ("top", "Top's own cells"), ("block", "Block standard cells"))
    for run, load in LOADS:
        for part, label in labels:
            figures = rows[run]["parts"][part]
            ratio = total(run, part) / total("workload", part)
            lines += [f"   * - {load}", f"     - {label}"]
            lines += [f"     - {figures[kind]:.2f}" for kind in ("clock", "register", "logic")]
            lines += [f"     - {total(run, part):.2f}", f"     - {100 * ratio:.1f}%"]
        for key, label in (("liberty", "SRAMs, Liberty view"), ("ir", "SRAMs, figure for IR")):
            ratio = rows[run][key] / rows["workload"][key]
            lines += [f"   * - {load}", f"     - {label}", "     - \\-", "     - \\-", "     - \\-",
                      f"     - {rows[run][key]:.2f}", f"     - {100 * ratio:.1f}%"]
    lines += [""]
    lines += [f".. list-table:: Block power with SRAMs at their figure for IR, {options.period_ps:g} ps",
              "   :header-rows: 1", "",
              "   * - Load", "     - One block, mW", "     - 64 blocks, W", "     - Against full load"]
    for run, load in LOADS:
        block = total(run, "block") + rows[run]["ir"]
        full = total("workload", "block") + rows["workload"]["ir"]
        lines += [f"   * - {load}", f"     - {block:.1f}", f"     - {BLOCKS * block / 1e3:.2f}",
                  f"     - {100 * block / full:.1f}%"]
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "rtl", "constraints", "flow"], capture_output=True,
                           text=True).stdout.strip()
    made = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(options.top_netlist)))
    lines += ["", f"From the routed netlists of {made} with extracted parasitics, at commit ``{commit}``"
              f"{' with local changes' if dirty else ''}. The SRAMs read a share of the full-load figure that "
              f"follows the bench's lookup rate, and {IR_DISABLED} mW each otherwise.", ""]
    with open(options.output, "w") as out:
        out.write("\n".join(lines))
    print(f"wrote {options.output}")
    return 0


def reference_loads(text):
    loads = {}
    for item in text.split(","):
        run, value = item.split("=")
        if run not in RUNS:
            raise argparse.ArgumentTypeError(f"unknown run {run}")
        loads[run] = float(value)
    return loads


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("measure")
    run.add_argument("--run", required=True, choices=RUNS)
    run.add_argument("--top-netlist", required=True)
    run.add_argument("--tile-netlist", required=True)
    run.add_argument("--cells", required=True)
    run.add_argument("--models", nargs="*", default=[])
    run.add_argument("--layout-tool", required=True, help="command that runs a layout script")
    run.add_argument("--script", default="scripts/power.tcl")
    run.add_argument("--work", required=True)
    run.add_argument("--keep-vcd", action="store_true")
    run.add_argument("--breakdown", action="store_true", help="write every instance's power")
    run.add_argument("--period-ps", type=float, required=True, help="core clock period of the bench and the SDC")
    verdict = commands.add_parser("judge")
    verdict.add_argument("--work", required=True)
    verdict.add_argument("--reference", type=reference_loads, default={},
                         help="cells power of each load to hold the runs to, such as workload=32.41,idle=2.82")
    verdict.add_argument("--band", type=float, default=0.05, help="allowed change against the reference")
    split = commands.add_parser("breakdown")
    split.add_argument("--work", required=True)
    split.add_argument("--top-netlist", required=True)
    split.add_argument("--tile-netlist", required=True)
    split.add_argument("--top-stages", nargs="+", required=True, help="synthesized netlist first, then stages")
    split.add_argument("--tile-stages", nargs="+", required=True, help="synthesized netlist first, then stages")
    write = commands.add_parser("table")
    write.add_argument("--work", required=True)
    write.add_argument("--top-netlist", required=True)
    write.add_argument("--tile-netlist", required=True)
    write.add_argument("--output", required=True)
    write.add_argument("--period-ps", type=float, required=True)
    options = parser.parse_args()
    try:
        if options.command == "breakdown":
            return breakdown(options)
        if options.command == "table":
            return power_table(options)
        return measure(options) if options.command == "measure" else judge(options)
    except (OSError, ValueError, AttributeError, simulate.SimulatorMissing) as error:
        print(f"{options.command} failed: {error}")
        print("FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
