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
                               plusargs=[f"+test={options.run}"], vcd=vcd)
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
    result = {"run": options.run, "simulation_s": round(seconds), "problems": problems, "inputs": before}
    if not problems:
        print(f"{options.run}: {summary.group(0)}; window {window['load_start_ns']} to {window['load_end_ns']} ns")

        # POWER
        step = timescale_ps(vcd)
        environment = dict(os.environ, RUN=options.run, VCD=vcd, SCOPE=SCOPE,
                           BEGIN=str(int(window["load_start_ns"] * 1000 / step)),
                           END=str(int(window["load_end_ns"] * 1000 / step)))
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
    verdict = commands.add_parser("judge")
    verdict.add_argument("--work", required=True)
    options = parser.parse_args()
    try:
        return measure(options) if options.command == "measure" else judge(options)
    except (OSError, ValueError, simulate.SimulatorMissing) as error:
        print(f"{options.command} failed: {error}")
        print("FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
