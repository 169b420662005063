#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import time

import netlist
import simulate

BENCH = "tests/scan/scan_tb.sv"
PATTERN = 256
TILE_COPIES = 8
TOP_OWN_CHAINS = range(8, 12)


def chain_lengths(path):
    lengths = collections.Counter()
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            fields = text.split("\t")
            if len(fields) != 3 or not fields[0].isdigit():
                raise ValueError(f"{path}:{number}: cannot read '{text.strip()}'")
            lengths[int(fields[0])] += 1
    return lengths


def scan_flops(path):
    modules = netlist.read(path)
    return sum(instance.cell.startswith("SDFH") for module in modules.values() for instance in module.instances)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("prs_tile", "prs_top"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain listing of the level")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-chains")
    parser.add_argument("--cells", required=True, help="cell models")
    parser.add_argument("--models", nargs="*", default=[], help="SRAM models")
    parser.add_argument("--work", required=True)
    options = parser.parse_args()

    failures = []
    try:
        level_chains = chain_lengths(options.chains)
        expected = {}
        files = [options.netlist]
        if options.level == "prs_tile":
            expected = dict(level_chains)
            listed = {options.netlist: sum(level_chains.values())}
        else:
            tile_chains = chain_lengths(options.tile_chains)
            for chain in TOP_OWN_CHAINS:
                expected[chain] = level_chains[chain]
            for chain, length in tile_chains.items():
                expected[chain] = TILE_COPIES * length
            files += [options.tile_netlist] + options.models
            listed = {options.netlist: sum(level_chains.values()),
                      options.tile_netlist: sum(tile_chains.values())}
        for path, count in listed.items():
            found = scan_flops(path)
            print(f"{path}: {found} scan flops, {count} on the chain listing")
            if found != count:
                failures.append(f"{path}: {found} scan flops, {count} on the chain listing")
    except (OSError, ValueError) as error:
        print(f"cannot read the inputs: {error}")
        print("FAIL")
        return 1

    chains = 8 if options.level == "prs_tile" else 12
    missing = [chain for chain in range(chains) if expected.get(chain, 0) == 0]
    if missing:
        failures.append(f"no listed flops for chains {missing}")

    cycles = max(expected.values()) + PATTERN + 32
    defines = ["SCAN_TOP"] if options.level == "prs_top" else []
    start = time.time()
    try:
        status, log = simulate.run(options.work, f"scan_{options.level}", files + [BENCH], "scan_tb",
                                   libraries=[options.cells], defines=defines, plusargs=[f"+cycles={cycles}"])
    except (OSError, simulate.SimulatorMissing) as error:
        print(f"the simulation did not start: {error}")
        print("FAIL")
        return 1
    print(f"shift simulation of {cycles} cycles took {time.time() - start:.0f} s")
    if status != 0:
        failures.append(f"the simulator exited with {status}, see {options.work}")

    measured = {}
    for match in re.finditer(r"^CHAIN (\d+) LENGTH (\S+)(?: INVERTED (\d))? FIRST_KNOWN (-?\d+)", log, re.M):
        chain, length, inverted, first_known = match.groups()
        measured[int(chain)] = (None if length == "none" else int(length),
                                None if inverted is None else int(inverted), int(first_known))

    print(f"{'chain':>5} {'expected':>9} {'measured':>9} {'inverted':>9} {'expected':>9}")
    for chain in range(chains):
        length = expected.get(chain, 0)
        inverted = length % 2
        if chain not in measured:
            failures.append(f"chain {chain}: no result from the simulation")
            continue
        got_length, got_inverted, first_known = measured[chain]
        print(f"{chain:>5} {length:>9} {str(got_length):>9} {str(got_inverted):>9} {inverted:>9}")
        if got_length != length:
            failures.append(f"chain {chain}: the pattern came out after {got_length} cycles, expected {length}")
        elif got_inverted != inverted:
            failures.append(f"chain {chain}: polarity {got_inverted}, expected {inverted}")
        elif first_known != length - 1:
            failures.append(f"chain {chain}: the output was known from cycle {first_known}, expected {length - 1}")

    for failure in failures:
        print(f"  {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
