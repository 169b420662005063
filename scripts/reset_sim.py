#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import time

import simulate

BENCH = "tests/reset/reset_tb.sv"
TILES = 8

TOP_OUTPUTS = ["hv0_valid", "hv1_valid", "hv0_data", "hv1_data", "s_axi_awready", "s_axi_wready",
               "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "mbist_done", "mbist_fail"]
TILE_OUTPUTS = ["req_valid", "ctx_done", "hv_data"]


# The tile instances are generate scopes in the RTL and escaped names in a netlist
def tile_path(tile, flat):
    return f"dut.\\g_tile[{tile}].u_tile " if flat else f"dut.g_tile[{tile}].u_tile"


def probes(level, flat):
    lines = []
    if level == "prs_tile":
        signals = [(name, name) for name in TILE_OUTPUTS]
    else:
        signals = [(name, name) for name in TOP_OUTPUTS]
        for tile in range(TILES):
            for name in TILE_OUTPUTS:
                signals.append((f"{tile_path(tile, flat)}.{name}", f"g_tile[{tile}].u_tile.{name}"))
    for expression, label in signals:
        lines.append(f'    if ($isunknown({expression})) flag("{label}", cycle);')
    return "\n".join(lines) + "\n", [label for _, label in signals]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("prs_tile", "prs_top"))
    parser.add_argument("--rtl", help="design description whose RTL is simulated")
    parser.add_argument("--netlist", help="stage netlist of the level")
    parser.add_argument("--tile-netlist", help="tile netlist, for a top netlist")
    parser.add_argument("--cells", required=True, help="cell models")
    parser.add_argument("--models", nargs="*", default=[], help="SRAM models")
    parser.add_argument("--work", required=True)
    options = parser.parse_args()

    try:
        if options.rtl:
            files = json.load(open(options.rtl))["files"]
            name = f"reset_{options.level}_rtl"
            flat = False
        else:
            files = [options.netlist]
            if options.level == "prs_top":
                files.append(options.tile_netlist)
            name = f"reset_{options.level}_{os.path.splitext(os.path.basename(options.netlist))[0]}"
            flat = True
        if options.level == "prs_top":
            files += options.models
        missing = [path for path in files + [options.cells] if not os.path.isfile(path)]
        if missing:
            raise OSError(f"missing {', '.join(missing)}")
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"cannot read the inputs: {error}")
        print("FAIL")
        return 1

    work = os.path.join(options.work, name)
    os.makedirs(work, exist_ok=True)
    text, labels = probes(options.level, flat)
    with open(os.path.join(work, "probes.svh"), "w") as out:
        out.write(text)

    # The design's assertions are left out. From an unknown state their
    # disable condition is unknown too, so they fail at the first edge.
    defines = ["RESET_TILE"] if options.level == "prs_tile" else []
    start = time.time()
    try:
        status, log = simulate.run(work, name, files + [BENCH], "reset_tb", libraries=[options.cells],
                                   defines=defines, includes=[work], assertions=False)
    except (OSError, simulate.SimulatorMissing) as error:
        print(f"the simulation did not start: {error}")
        print("FAIL")
        return 1
    print(f"{name}: {len(labels)} outputs watched, simulation took {time.time() - start:.0f} s")

    failures = []
    result = re.search(r"^RESULT (\d+) cycles checked, (\d+) unknown outputs", log, re.M)
    if status != 0:
        failures.append(f"the simulator exited with {status}, see {work}")
    if not result:
        failures.append("the bench gave no result")
    else:
        cycles, unknown = map(int, result.groups())
        print(f"{cycles} cycles after the release checked, {unknown} unknown output samples")
        if cycles == 0 or unknown:
            failures.append(f"{unknown} unknown output samples")
    cycles_unknown = {}
    for name, cycle in re.findall(r"^UNKNOWN (\S+) in cycle (\d+)", log, re.M):
        cycles_unknown.setdefault(name, []).append(int(cycle))
    for name, cycles in cycles_unknown.items():
        print(f"  {name} unknown in {len(cycles)} cycles, from cycle {min(cycles)} to {max(cycles)} after the release")

    for failure in failures:
        print(f"  {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
