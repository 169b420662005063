#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import time
from concurrent.futures import ProcessPoolExecutor

import power
import simulate

RUNS = ("workload", "quarter", "idle")
LOADS = {"workload": "full", "quarter": "quarter", "idle": "idle"}
TILES = 8
FLOP = re.compile(r"^[ \t]*((?:SDF|DFF)\w*_ASAP7_75t_\w+)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)

# DATA LANES
# (unit, label, valid, data, lag): the data counts as used in a cycle when any
# valid bit was high LAG cycles earlier. Paths are under prs_tb.dut in the RTL;
# {t} runs over the tiles, {b} over the banks, {j} and {c} over the retire
# lanes and columns, and each row sums over them.
PAIRS = (
    ("tiles key issue", "req_valid / req_key, req_ctx", "g_tile[{t}].u_tile.req_valid",
     ("g_tile[{t}].u_tile.req_key", "g_tile[{t}].u_tile.req_ctx"), 0),
    ("u_lookup_xbar", "res_valid / res_action, res_ctx, res_hit", "g_tile[{t}].u_tile.res_valid",
     ("g_tile[{t}].u_tile.res_action", "g_tile[{t}].u_tile.res_ctx", "g_tile[{t}].u_tile.res_hit"), 0),
    ("tiles retire port", "ret_valid, a cycle before / hv_data", "g_tile[{t}].u_tile.ret_valid",
     ("g_tile[{t}].u_tile.hv_data",), 1),
    ("u_retire", "ret_valid / ret_ctx", "u_retire.ret_valid_all[{t}]", ("u_retire.ret_ctx_all[{t3}]",), 0),
    ("u_dispatch", "load0_all / west win0_data", "u_dispatch.load0_all", ("u_dispatch.win0_data",), 0),
    ("u_dispatch", "load1_all / west win1_data", "u_dispatch.load1_all", ("u_dispatch.win1_data",), 0),
    ("u_win_repeater", "load0_out / east win0_out", "u_win_repeater.load0_out", ("u_win_repeater.win0_out",), 0),
    ("u_win_repeater", "load1_out / east win1_out", "u_win_repeater.load1_out", ("u_win_repeater.win1_out",), 0),
    ("u_rx_ingress", "cut_valid[0], a cycle before / win0_data", "u_rx_ingress.cut_valid[0]",
     ("u_rx_ingress.win0_data",), 1),
    ("u_rx_ingress", "cut_valid[1], a cycle before / win1_data", "u_rx_ingress.cut_valid[1]",
     ("u_rx_ingress.win1_data",), 1),
    ("u_rx_ingress", "pin_valid / pin_data", "u_rx_ingress.pin_valid", ("u_rx_ingress.pin_data",), 0),
    ("u_lookup_xbar", "bank lookup_valid / lookup_key, lookup_tag", "u_lookup_xbar.bank_lookup_valid[{b}]",
     ("u_lookup_xbar.bank_lookup_key[{b24}]", "u_lookup_xbar.bank_lookup_tag[{b6}]"), 0),
    ("g_bank", "bank result_valid / result_action, result_tag", "g_bank[{b}].u_bank.result_valid",
     ("g_bank[{b}].u_bank.result_action", "g_bank[{b}].u_bank.result_tag", "g_bank[{b}].u_bank.result_hit"), 0),
    ("u_retire", "stage gate, a cycle before / lane stage", "u_retire.g_lane[{j}].g_column[{c}].u_stage_gate.enable",
     ("u_retire.g_lane[{j}].g_column[{c}].stage",), 1),
    ("u_retire", "hv_valid / hv_data", "u_retire.hv{j}_valid", ("u_retire.hv{j}_data",), 0),
)

# WIDE MUXES
# (unit, label, strobe, output, lag), the same way: output toggles in cycles
# where no strobe bit was high LAG cycles earlier are toggles between uses.
MUXES = (
    ("tiles key issue", "selected_window, used at issue or result hit", "g_tile[{t}].u_tile.u_key_issue.issue_valid "
     "g_tile[{t}].u_tile.u_key_issue.result_hit", ("g_tile[{t}].u_tile.u_key_issue.selected_window",), 0),
    ("tiles key issue", "key field, used at issue", "g_tile[{t}].u_tile.u_key_issue.issue_valid",
     ("g_tile[{t}].u_tile.u_key_issue.field",), 0),
    ("tiles result apply", "extract_pair, used at result hit", "g_tile[{t}].u_tile.u_result_apply.result_hit",
     ("g_tile[{t}].u_tile.u_result_apply.extract_pair",), 0),
    ("tiles result apply", "insert_data, used at vector write", "g_tile[{t}].u_tile.u_result_apply.extract_pending",
     ("g_tile[{t}].u_tile.u_result_apply.insert_data",), 0),
    ("tiles retire port", "hv_data record, used at ret_valid", "g_tile[{t}].u_tile.ret_valid",
     ("g_tile[{t}].u_tile.u_retire_port.record",), 0),
    ("u_lookup_xbar", "bank key, used with its lookup valid", "u_lookup_xbar.bank_lookup_valid[{b}]",
     ("u_lookup_xbar.bank_lookup_key[{b24}]",), 0),
    ("u_lookup_xbar", "res_action route, used with res_valid", "u_lookup_xbar.res_valid_all[{t}]",
     ("u_lookup_xbar.res_action_all[{t25}]",), 0),
    ("u_retire", "lane vector, used at its stage gate", "u_retire.g_lane[{j}].g_column[{c}].u_stage_gate.enable",
     ("u_retire.g_lane[{j}].g_column[{c}].vector",), 0),
    ("u_rx_ingress", "first_window, used at cut_valid[0]", "u_rx_ingress.cut_valid[0]",
     ("u_rx_ingress.first_window",), 0),
    ("u_rx_ingress", "second_window, used at cut_valid[1]", "u_rx_ingress.cut_valid[1]",
     ("u_rx_ingress.second_window",), 0),
)

LOOPS = {"t": range(TILES), "b": range(4), "j": range(2), "c": range(4)}


def expand(text, values):
    names = dict(values)
    for key, width in (("t3", 3), ("t25", 25), ("b24", 24), ("b6", 6)):
        if key[0] in names:
            low = names[key[0]] * width
            names[key] = f"{low + width - 1}:{low}"
    return text.format(**names)


def instances(row):
    unit, label, valid, data, lag = row
    text = " ".join((valid,) + tuple(data))
    keys = [key for key in LOOPS if "{" + key in text]
    combos = [{}]
    for key in keys:
        combos = [dict(each, **{key: value}) for each in combos for value in LOOPS[key]]
    return [(expand(valid, each).split(), [expand(item, each) for item in data], lag) for each in combos]


def netlist_flops(path):
    text = open(path).read()
    return [(name.lstrip("\\"), cell) for cell, name in FLOP.findall(text)]


def group_of(name):
    return re.sub(r"\[\d+\]", "", re.sub(r"\$_\w*_$", "", name))


def unit_of(name, tile):
    unit = power.named_unit(name, tile)
    return unit or ("tile other" if tile else "top level")


# VCD READING

def header(handle, keep):
    """Vars of the scopes that keep(path) accepts: path -> {name: (id, msb, lsb)}."""
    stack, found = [], {}
    for raw in handle:
        line = raw.decode(errors="replace").strip()
        if line.startswith("$scope"):
            stack.append(line.split()[2])
        elif line.startswith("$upscope"):
            stack.pop()
        elif line.startswith("$var"):
            path = "/".join(stack)
            if keep(path):
                words = line.split()
                width, code, name = int(words[2]), words[3], words[4]
                msb, lsb = width - 1, 0
                if len(words) > 6 and words[5].startswith("["):
                    bounds = words[5].strip("[]").split(":")
                    msb, lsb = int(bounds[0]), int(bounds[-1])
                found.setdefault(path, {})[name] = (code.encode(), msb, lsb)
        elif line.startswith("$enddefinitions"):
            return found
    raise ValueError("the VCD has no end of definitions")


def flop_activity(vcd, begin, end, flops):
    """Clock edges and output changes of each flop over [begin, end) in VCD ticks."""
    wanted = {path for path, _ in flops} | {"prs_tb/dut"}
    with open(vcd, "rb") as handle:
        scopes = header(handle, lambda path: path in wanted)
        clock = scopes.get("prs_tb/dut", {}).get("clk")
        pins, missing = [], []
        for path, name in flops:
            found = scopes.get(path, {})
            out = found.get("QN") or found.get("Q")
            if "CLK" not in found or not out:
                missing.append(path)
            else:
                pins.append((found["CLK"][0], out[0]))
        if missing or not clock:
            raise ValueError(f"{len(missing)} flops not found in {vcd}, first {missing[:1]}")
        clocks = {each for each, _ in pins} | {clock[0]}
        outputs = {each for _, each in pins}
        watch = clocks | outputs
        last, edges, changes = {}, dict.fromkeys(clocks, 0), dict.fromkeys(outputs, 0)
        inside = False
        for line in handle:
            head = line[0]
            if head == 35:
                now = int(line[1:])
                if now >= end:
                    break
                inside = now >= begin
            elif head in (48, 49, 120, 122):
                code = line[1:].rstrip()
                if code in watch:
                    old = last.get(code)
                    last[code] = head
                    if inside and old != head and old in (48, 49) and head in (48, 49):
                        if code in changes:
                            changes[code] += 1
                        if head == 49 and code in edges:
                            edges[code] += 1
    return {"cycles": edges[clock[0]], "flops": [(edges[a], changes[b]) for a, b in pins]}


def resolve(scopes, spec):
    """(id, low bit offset, mask) of one path under prs_tb.dut, with an optional [i] or [hi:lo]."""
    match = re.match(r"^(.*?)(?:\[(\d+)(?::(\d+))?\])?$", spec)
    base, high, low = match.group(1), match.group(2), match.group(3)
    for path, bits in ((spec, None), (base, (high, low))):
        scope, _, name = ("prs_tb.dut." + path).rpartition(".")
        found = scopes.get(scope.replace(".", "/"), {}).get(name)
        if found and (bits is None or bits[0] is not None):
            code, msb, lsb = found
            if bits is None:
                return code, 0, (1 << (abs(msb - lsb) + 1)) - 1, abs(msb - lsb) + 1
            top, bottom = int(bits[0]), int(bits[1] if bits[1] is not None else bits[0])
            if not (min(msb, lsb) <= min(top, bottom) and max(top, bottom) <= max(msb, lsb)):
                raise ValueError(f"{spec}: bits outside [{msb}:{lsb}]")
            return code, min(top, bottom) - min(msb, lsb), (1 << (abs(top - bottom) + 1)) - 1, abs(top - bottom) + 1
    raise ValueError(f"no net {spec} in the RTL run")


def check_names(vcd, tables):
    with open(vcd, "rb") as handle:
        scopes = header(handle, lambda path: path.startswith("prs_tb/dut"))
    for row in (row for table in tables for row in table):
        for valid, data, lag in instances(row):
            for spec in valid + data:
                resolve(scopes, spec)


def lane_activity(vcd, begin, end, tables):
    """For each row: data toggles in all counted cycles and in cycles without use."""
    rows = [row for table in tables for row in table]
    with open(vcd, "rb") as handle:
        scopes = header(handle, lambda path: path.startswith("prs_tb/dut"))
        clock = scopes.get("prs_tb/dut", {}).get("clk")
        if not clock:
            raise ValueError(f"no clock in {vcd}")
        clock = clock[0]
        items, consumers, widths = [], {}, {}
        for index, row in enumerate(rows):
            for valid, data, lag in instances(row):
                strobes = [resolve(scopes, each)[:3] for each in valid]
                item = {"row": index, "valid": strobes, "lag": lag, "now": 0, "zero": 0, "history": [0] * (lag + 1)}
                for spec in data:
                    code, low, mask, width = resolve(scopes, spec)
                    consumers.setdefault(code, []).append((item, low, mask))
                    widths[index] = widths.get(index, 0) + width
                items.append(item)
        watch = set(consumers) | {code for item in items for code, _, _ in item["valid"]} | {clock}
        values = {}
        sums = [[0, 0, 0] for _ in rows]
        pending, previous, start = [], None, None

        def settle(moment):
            if any(code == clock and value == 1 and values.get(clock) == 0 for code, value in pending):
                counted = start is not None and start >= begin and moment <= end
                for item in items:
                    high = any((values.get(code, 0) >> low) & mask for code, low, mask in item["valid"])
                    item["history"] = [1 if high else 0] + item["history"][:-1]
                    if counted:
                        sums[item["row"]][0] += item["now"]
                        if not item["history"][-1]:
                            sums[item["row"]][1] += item["now"]
                            sums[item["row"]][2] += item["zero"]
                    item["now"] = item["zero"] = 0
                return moment
            return start

        for line in handle:
            head = line[0]
            if head == 35:
                moment = int(line[1:])
                if pending:
                    start = settle(previous)
                    for code, value in pending:
                        old = values.get(code, 0)
                        values[code] = value
                        for item, low, mask in consumers.get(code, ()):
                            moved = bin(((old ^ value) >> low) & mask).count("1")
                            item["now"] += moved
                            if not (value >> low) & mask:
                                item["zero"] += moved
                    pending = []
                previous = moment
                if moment > end:
                    break
            elif head in (48, 49, 120, 122):
                code = line[1:].rstrip()
                if code in watch:
                    pending.append((code, 1 if head == 49 else 0))
            elif head == 98:
                bits, code = line[1:].split()
                if code in watch:
                    pending.append((code, int(bits.replace(b"x", b"0").replace(b"z", b"0"), 2)))
    return {"widths": [widths.get(index, 0) for index in range(len(rows))], "sums": sums}


# RUNS

def bench_run(work, name, files, cells, run, period_ps, vcd):
    status, log = simulate.run(work, name, files, "prs_tb", libraries=[cells],
                               plusargs=[f"+test={run}", f"+period_ns={period_ps / 1000:.4f}"], vcd=vcd)
    errors = [line for line in re.findall(r"^ERROR .*", log, re.M) if "scan_out is not zero" not in line]
    window = {key: int(value) for key, value in re.findall(r"^FIGURE (load_start_ns|load_end_ns) (\d+)", log, re.M)}
    summary = re.search(r"^windows \d+, delivered \d+.*", log, re.M)
    problems = []
    if status != 0:
        problems.append(f"{name}: the simulator exited with {status}")
    if errors:
        problems.append(f"{name}: {len(errors)} bench errors, first: {errors[0]}")
    if len(window) != 2 or not summary:
        problems.append(f"{name}: the bench gave no steady window or no summary")
    return problems, window, summary.group(0) if summary else None


def measure(options):
    work = options.work
    os.makedirs(work, exist_ok=True)
    design = json.load(open(options.rtl))
    models = list(options.models)
    gate_files = [options.top_netlist, options.tile_netlist] + models + [power.BENCH]
    rtl_files = design["files"] + models + [power.BENCH]

    # FLOPS OF BOTH NETLISTS
    top_flops = netlist_flops(options.top_netlist)
    tile_flops = netlist_flops(options.tile_netlist)
    if not top_flops or not tile_flops:
        raise ValueError("no flops found in the netlists")
    flops = [("prs_tb/dut/" + name, (unit_of(name, False), "top " + group_of(name))) for name, _ in top_flops]
    for tile in range(TILES):
        flops += [(f"prs_tb/dut/g_tile[{tile}].u_tile/" + name, ("tiles " + unit_of(name, True), "tiles " + group_of(name)))
                  for name, _ in tile_flops]
    tables = (PAIRS + tuple(("extra", f"{valid} / {data}", valid, (data,), 0) for valid, data in options.pair), MUXES)

    started = time.time()
    problems, results, windows, jobs = [], {}, {}, {}
    try:
        with ProcessPoolExecutor(max_workers=3) as pool:
            for run in options.runs:
                gate_vcd = os.path.join(work, f"gate_{run}.vcd")
                rtl_vcd = os.path.join(work, f"rtl_{run}.vcd")
                found, rtl_window, rtl_summary = bench_run(work, f"sim_rtl_{run}", rtl_files, options.cells, run,
                                                           options.period_ps, rtl_vcd)
                problems += found
                if found:
                    break
                if run == options.runs[0]:
                    check_names(rtl_vcd, tables)
                found, window, summary = bench_run(work, f"sim_gate_{run}", gate_files, options.cells, run,
                                                   options.period_ps, gate_vcd)
                problems += found
                if found:
                    break
                if rtl_window != window or rtl_summary != summary:
                    problems.append(f"{run}: the RTL run's window or summary differs from the gate run's "
                                    f"({rtl_window} {rtl_summary} against {window} {summary})")
                    break
                step = power.timescale_ps(gate_vcd)
                begin, end = (int(window[key] * 1000 / step) for key in ("load_start_ns", "load_end_ns"))
                windows[run] = (window, summary)
                jobs[run] = (pool.submit(flop_activity, gate_vcd, begin, end, [(path, None) for path, _ in flops]),
                             pool.submit(lane_activity, rtl_vcd, begin, end, tables))
            for run, (gate_job, rtl_job) in jobs.items():
                try:
                    results[run] = (gate_job.result(), rtl_job.result())
                except (OSError, ValueError) as error:
                    problems.append(f"{run}: {error}")
    finally:
        if not options.keep_vcd:
            for run in options.runs:
                for kind in ("gate", "rtl"):
                    path = os.path.join(work, f"{kind}_{run}.vcd")
                    if os.path.exists(path):
                        os.remove(path)
    if problems:
        raise ValueError("; ".join(problems))
    seconds = time.time() - started
    return report(options, flops, tables, windows, results, seconds)


# REPORT

def share(value, full):
    return f"{100 * value / full:5.1f}%" if full > 0 else "    - "


def scaling(values):
    if values[0] <= 0:
        return "none at full"
    quarter, idle = values[1] / values[0], values[2] / values[0]
    if quarter <= 0.5 and idle <= 0.3:
        return "scales"
    return "flat" if quarter >= 0.7 and idle >= 0.7 else "partly"


def report(options, flops, tables, windows, results, seconds):
    runs = list(options.runs)
    lines = []
    say = lines.append
    say(f"POWER ACTIVITY, {options.stage} netlists at {options.period_ps:g} ps, runs {' '.join(runs)}")
    say("Source: flops from the gate-level VCD of each bench run on the stage netlists (the bench, plusargs and")
    say("period of make power); data lanes and muxes from an RTL run of the same bench with the same plusargs, whose")
    say("steady window and summary equal the gate run's. Counts cover whole cycles inside the steady window.")
    for run in runs:
        window, summary = windows[run]
        say(f"  {run}: {window['load_start_ns']} to {window['load_end_ns']} ns, {results[run][0]['cycles']} clock edges; "
            f"{summary}")
    say(f"Wall time of the runs and the reading: {seconds:.0f} s")

    # PART 1
    groups = {}
    for position, run in enumerate(runs):
        gate = results[run][0]
        for (path, (unit, group)), (edges, changes) in zip(flops, gate["flops"]):
            if changes > edges:
                raise ValueError(f"{path}: {changes} output changes against {edges} clock edges in {run}")
            entry = groups.setdefault((unit, group), {"flops": 0, "edges": [0] * len(runs), "changes": [0] * len(runs)})
            if position == 0:
                entry["flops"] += 1
            entry["edges"][position] += edges
            entry["changes"][position] += changes

    def columns(edges, changes):
        empty = [a - b for a, b in zip(edges, changes)]
        text = ""
        for position, run in enumerate(runs):
            text += f" {edges[position]:>10} {changes[position]:>8} {share(empty[position], edges[position])}"
            if position:
                text += f" {share(empty[position], empty[0])}"
        return text

    head = ""
    for position, run in enumerate(runs):
        head += f" {LOADS[run] + ' edges':>10} {'loads':>8} {'empty':>6}" + (f" {'of full':>6}" if position else "")
    say("")
    say("1. FLOPS CLOCKED WITHOUT A LOAD")
    say("Edges reaching the flops' clock pins, edges where the output changed, the share of edges that loaded")
    say("nothing (a load of the value already held counts as empty), and at quarter and idle the empty edges as a")
    say("share of full load's. Groups drop every index, so they sum over bits, tiles, banks and generate copies.")
    say("")
    say(f"{'unit':<40} {'flops':>6}{head}")
    units = {}
    for (unit, group), entry in groups.items():
        total = units.setdefault(unit, {"flops": 0, "edges": [0] * len(runs), "changes": [0] * len(runs)})
        total["flops"] += entry["flops"]
        total["edges"] = [a + b for a, b in zip(total["edges"], entry["edges"])]
        total["changes"] = [a + b for a, b in zip(total["changes"], entry["changes"])]
    order = lambda item: (-(item[1]["edges"][0] - item[1]["changes"][0]), item[0])
    for unit, entry in sorted(units.items(), key=order):
        say(f"{unit:<40} {entry['flops']:>6}{columns(entry['edges'], entry['changes'])}")
    say("")
    say(f"{'register group (indices removed)':<56} {'unit':<36} {'flops':>6}{head}")
    listed = sorted(groups.items(), key=order)
    floor = sum(e["edges"][0] - e["changes"][0] for _, e in listed) * 0.002
    shown = [item for item in listed if item[1]["edges"][0] - item[1]["changes"][0] >= floor]
    for (unit, group), entry in shown:
        say(f"{group:<56} {unit:<36} {entry['flops']:>6}{columns(entry['edges'], entry['changes'])}")
    say(f"{len(listed) - len(shown)} smaller groups, each under 0.2% of the empty edges at full load, are in "
        f"activity_flops.tsv")
    with open(os.path.join(options.work, "activity_flops.tsv"), "w") as out:
        out.write("group\tunit\tflops\t" + "\t".join(f"{run}_edges\t{run}_loads" for run in runs) + "\n")
        for (unit, group), entry in listed:
            out.write(f"{group}\t{unit}\t{entry['flops']}\t" +
                      "\t".join(f"{a}\t{b}" for a, b in zip(entry["edges"], entry["changes"])) + "\n")

    # PARTS 2 AND 3
    rows = [row for table in tables for row in table]
    sums = {index: [results[run][1]["sums"][index] for run in runs] for index in range(len(rows))}
    widths = results[runs[0]][1]["widths"]
    lane_head = ""
    for position, run in enumerate(runs):
        lane_head += f" {LOADS[run] + ' all':>11} {'unused':>9} {'to 0':>8} {'share':>6}" + (f" {'of full':>6}" if position else "")

    def lane_line(index):
        unit, label = rows[index][:2]
        text = f"{unit:<20} {label:<46} {widths[index]:>6}"
        for position, (total, low, zero) in enumerate(sums[index]):
            text += f" {total:>11} {low:>9} {zero:>8} {share(low, total)}"
            if position:
                text += f" {share(low, sums[index][0][1])}"
        return text

    offset = 0
    for number, table, title, note in (
            ("2", tables[0], "DATA LANES TOGGLING WHILE THEIR VALID IS LOW",
             "Bit toggles of the data in counted cycles, those in cycles whose valid (where named, the valid a cycle\n"
             "before) was low, the part of those that returned bits to 0, the unused share, and at quarter and idle\n"
             "the unused toggles as a share of full load's. Rows sum over tiles, banks and lanes."),
            ("3", tables[1], "WIDE MUXES MOVING BETWEEN USES",
             "Output bit toggles, those in cycles with no use, the part of those that returned bits to 0, their share,\n"
             "and at quarter and idle the toggles between uses as a share of full load's.")):
        say("")
        say(f"{number}. {title}")
        say(note)
        say("")
        say(f"{'unit':<20} {'valid / data' if number == '2' else 'output, use':<46} {'bits':>6}{lane_head}")
        for index in range(offset, offset + len(table)):
            say(lane_line(index))
        offset += len(table)

    # LARGEST ITEMS
    items = []
    for (unit, group), entry in groups.items():
        items.append(("1", f"{group} ({unit})", [a - b for a, b in zip(entry["edges"], entry["changes"])]))
    offset = 0
    for number, table in (("2", tables[0]), ("3", tables[1])):
        for index in range(offset, offset + len(table)):
            unit, label = rows[index][:2]
            items.append((number, f"{unit}: {label}", [low for _, low, _ in sums[index]]))
        offset += len(table)
    for position, run in enumerate(runs):
        for number in ("1", "2", "3"):
            kind = {"1": "empty edges", "2": "unused toggles", "3": "toggles between uses"}[number]
            chosen = sorted((item for item in items if item[0] == number and item[2][position] > 0),
                            key=lambda item: (-item[2][position], item[1]))[:10]
            say("")
            say(f"LARGEST AT {LOADS[run].upper()} LOAD, PART {number} ({kind})")
            if not chosen:
                say(f"none: every item is zero at {LOADS[run]} load")
                continue
            say(f"{'item':<78} " + " ".join(f"{LOADS[each]:>10}" for each in runs) +
                "".join(f" {LOADS[each] + '/full':>12}" for each in runs[1:]) + "  load")
            for _, label, values in chosen:
                say(f"{label[:78]:<78} " + " ".join(f"{value:>10}" for value in values) +
                    "".join(f" {share(value, values[0]):>12}" for value in values[1:]) + f"  {scaling(values)}")
    say("")
    say("Load: scales where quarter is at most 50% of full load and idle at most 30%, flat where both are at")
    say("least 70%, partly otherwise. Items that are zero at a load are left out of its list.")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if options.output:
        with open(options.output, "w") as out:
            out.write(text)
    return 0


def pair(text):
    valid, equals, data = text.partition("=")
    if not equals or not valid or not data:
        raise argparse.ArgumentTypeError(f"{text}: give VALID=DATA")
    return valid, data


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--rtl", required=True, help="design description listing the RTL files")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--stage", default="final")
    parser.add_argument("--runs", nargs="+", default=list(RUNS), choices=RUNS)
    parser.add_argument("--pair", type=pair, action="append", default=[], help="one more VALID=DATA pair, RTL paths")
    parser.add_argument("--keep-vcd", action="store_true")
    parser.add_argument("--output")
    options = parser.parse_args()
    if options.runs[0] != "workload":
        parser.error("the workload run comes first, since the shares are of full load")
    if options.output and os.path.exists(options.output):
        os.remove(options.output)
    try:
        return measure(options)
    except (OSError, ValueError, KeyError, simulate.SimulatorMissing) as error:
        print(f"activity failed: {error}")
        print("FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
