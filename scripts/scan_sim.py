#!/usr/bin/env python3
import argparse
import collections
import json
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
TOP_CORE_CHAINS = range(8, 11)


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


# Capture runs that differ from the reference only in rst_n, by the edge of
# its first low sample counted from the first capture edge (E0). A level first
# sampled at the capture edge or the one before acts from a shift edge, so the
# capture is the one without a reset. One sampled two edges before gives E2 at
# the capture, so the top captures in reset. After a level whose E2 falls on a
# shift edge the stretcher's flops hold pattern data, and the next capture may
# find the top in reset or out of it, but as a whole.
RESET_LENGTHS = (1, 2, 5)
CAPTURE_CASES = (("at the capture edge", 0, "without reset"),
                 ("one edge before the capture", -1, "without reset"),
                 ("two edges before the capture", -2, "in reset"),
                 ("in the middle of the load", None, None))


# With the chain of the last stretcher flop filled with one value from the
# start of the load, that flop holds one value from the middle of the load on,
# or from its position in the chain where that lies in the second half.
# For one fill the reset that a level in the middle of the load starts ends at
# once, for the other it lasts until scan_en falls and the top captures in reset.
LAST_STRETCHER_FLOP = "u_reset_sync.u_held3"


def chain_position(path, instance):
    with open(path) as handle:
        for text in handle:
            fields = text.rstrip("\n").split("\t")
            if len(fields) == 3 and fields[2] == instance:
                return int(fields[0]), int(fields[1])
    raise ValueError(f"{path}: no {instance} on the chain listing")


# Registers that take an SRAM's read data through logic in a capture. The SRAMs
# sit on no chain, and whether a stage gate let an earlier capture edge through
# to them depends on the reset under test, so these bits are not compared.
def sram_read_flops(path, top):
    module = netlist.read(path)[top]
    sinks = collections.defaultdict(list)
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            if pin not in netlist.CELL_OUTPUTS and pin != "rd_out":
                for bit in bits:
                    sinks[bit].append(instance)
    stack = [bit for instance in module.instances if instance.cell.startswith("fakeram")
             for bit in instance.pins.get("rd_out", [])]
    seen, flops = set(), set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance in sinks.get(net, ()):
            if netlist.is_flop(instance.cell):
                flops.add(instance.name)
            elif not instance.cell.startswith(("fakeram", "ICG", "prs_tile")):
                stack += [bit for pin, bits in instance.pins.items() if pin in netlist.CELL_OUTPUTS for bit in bits]
    return flops


def masked(found, positions):
    return {capture: {chain: "".join("-" if index in positions.get(chain, ()) else bit
                                     for index, bit in enumerate(bits))
                      for chain, bits in chains.items()}
            for capture, chains in found.items()}


def unloads(log):
    found = collections.defaultdict(dict)
    for capture, chain, bits in re.findall(r"^UNLOAD (\d) CHAIN (\d+) ([01xXzZ]*)$", log, re.M):
        found[int(capture)][int(chain)] = bits
    return found


def difference(one, other, chains):
    return sum(sum(a != b for a, b in zip(one.get(chain, ""), other.get(chain, ""))) +
               abs(len(one.get(chain, "")) - len(other.get(chain, ""))) for chain in range(chains))


def capture_runs(options, files, defines, max_length, chains):
    failures = []
    logs = {}
    try:
        fill_chain, position = chain_position(options.chains, LAST_STRETCHER_FLOP)
    except (OSError, ValueError) as error:
        return [f"cannot place the filled runs: {error}"]
    if position >= max_length - 4:
        return [f"{LAST_STRETCHER_FLOP} is at position {position} of chain {fill_chain}, "
                f"which the fill reaches too late in a load of {max_length}"]
    # The level in the middle of the load comes after the fill has reached the flop, halfway
    # to the capture where the flop sits in the second half of its chain.
    middle = -(max_length // 2) if position < max_length // 2 else -((max_length - position - 1) // 2)
    print(f"{LAST_STRETCHER_FLOP} is at position {position} of chain {fill_chain}, "
          f"the mid-load level at edge {middle}")

    runs = [("reference", []), ("in reset", ["+hold_reset"])]
    for where, edge, _ in CAPTURE_CASES:
        for length in RESET_LENGTHS:
            first = middle if edge is None else edge
            runs.append((f"{length}-cycle reset {where}", [f"+reset_edge={first}", f"+reset_cycles={length}"]))
    for value in (0, 1):
        fill = [f"+fill_chain={fill_chain}", f"+fill_value={value}"]
        runs += [(f"reference, fill {value}", fill), (f"in reset, fill {value}", fill + ["+hold_reset"]),
                 (f"1-cycle reset in the middle of the load, fill {value}",
                  fill + [f"+reset_edge={middle}", "+reset_cycles=1"])]

    # Unload index i of a chain of length n is position n - 1 - i
    sram_fed = sram_read_flops(options.netlist, options.level)
    lengths, ignored = collections.Counter(), collections.defaultdict(set)
    with open(options.chains) as handle:
        listing = [text.rstrip("\n").split("\t") for text in handle]
    for chain, position, name in listing:
        lengths[int(chain)] = max(lengths[int(chain)], int(position) + 1)
    for chain, position, name in listing:
        if name.replace("\\", "") in sram_fed:
            ignored[int(chain)].add(lengths[int(chain)] - 1 - int(position))
    print(f"{sum(len(each) for each in ignored.values())} flops that take SRAM read data are not compared")
    if not sram_fed:
        return ["no register takes an SRAM's read data, so the netlist was not read as expected"]

    start = time.time()
    for number, (label, plusargs) in enumerate(runs):
        name = f"capture_{options.level}_{number}"
        try:
            status, log = simulate.run(options.work, name, files + [BENCH], "scan_tb", libraries=[options.cells],
                                       defines=defines,
                                       plusargs=["+capture", f"+max_length={max_length}"] + plusargs)
        except (OSError, simulate.SimulatorMissing) as error:
            print(f"the simulation did not start: {error}")
            return [f"{label}: the simulation did not start"]
        if status != 0:
            failures.append(f"{label}: the simulator exited with {status}, see {options.work}/{name}.log")
        found = unloads(log)
        if not re.search(r"^END$", log, re.M) or any(len(found[capture]) != chains for capture in (1, 2)):
            failures.append(f"{label}: the bench did not unload both captures, see {options.work}/{name}.log")
        logs[label] = masked(found, ignored)
    print(f"{len(runs)} capture runs of {3 * max_length + 14} cycles took {time.time() - start:.0f} s")
    if failures:
        return failures

    # Only the top's core_clk flops take the core reset. The tiles take theirs
    # from the top's tile reset registers, which hold pattern data.
    for fill in ("", ", fill 0", ", fill 1"):
        for capture in (1, 2):
            reference, in_reset = logs["reference" + fill][capture], logs["in reset" + fill][capture]
            differ = difference(reference, in_reset, chains)
            print(f"capture {capture}{fill}: {differ} bits differ between the reference and the capture in reset")
            if differ == 0:
                failures.append(f"capture {capture}{fill}: the capture in reset is the same as the reference, "
                                f"so the runs cannot tell a reset from none")
            outside = [chain for chain in range(chains) if chain not in TOP_CORE_CHAINS and
                       difference({0: reference[chain]}, {0: in_reset[chain]}, 1)]
            if outside:
                failures.append(f"capture {capture}{fill}: the capture in reset differs from the reference on "
                                f"chains {outside}, which hold no flop that takes the core reset")

    def outcome(label, capture, fill=""):
        found = logs[label][capture]
        if difference(found, logs["reference" + fill][capture], chains) == 0:
            return "without reset"
        if difference(found, logs["in reset" + fill][capture], chains) == 0:
            return "in reset"
        return (f"neither ({difference(found, logs['reference' + fill][capture], chains)} bits from the "
                f"reference, {difference(found, logs['in reset' + fill][capture], chains)} from the capture in reset)")

    either = ("without reset", "in reset")
    for where, _, expected in CAPTURE_CASES:
        for length in RESET_LENGTHS:
            label = f"{length}-cycle reset {where}"
            first, second = outcome(label, 1), outcome(label, 2)
            print(f"{label}: capture 1 {first}, capture 2 {second}")
            if expected and first != expected:
                failures.append(f"{label}: capture 1 {first}, expected {expected}")
            if not expected and first not in either:
                failures.append(f"{label}: capture 1 {first}, expected without reset or in reset")
            if second not in either:
                failures.append(f"{label}: capture 2 {second}, expected without reset or in reset")

    filled = {}
    for value in (0, 1):
        label = f"1-cycle reset in the middle of the load, fill {value}"
        filled[value] = outcome(label, 1, f", fill {value}")
        print(f"{label}: capture 1 {filled[value]}")
    if sorted(filled.values()) != sorted(either):
        failures.append(f"with chain {fill_chain} filled, capture 1 is {filled[0]} for 0 and {filled[1]} for 1, "
                        f"expected in reset for one fill and without reset for the other")
    return failures


# Without chains a capture is a functional edge C with test_mode high. The
# top takes the reset at C only when E2 is C, so mbist_done falls there only
# for a level first sampled two edges before C.
FUNCTIONAL_FIRST = {0: "1", -1: "1", -2: "0"}


def functional_run(options):
    if options.rtl:
        files = json.load(open(options.rtl))["files"]
        name = "functional_prs_top_rtl"
    elif not (options.netlist and options.tile_netlist):
        raise ValueError("give --netlist and --tile-netlist, or --rtl")
    else:
        files = [options.netlist, options.tile_netlist]
        name = f"functional_prs_top_{os.path.splitext(os.path.basename(options.netlist))[0]}"
    files += options.models
    missing = [path for path in files + [options.cells] if not os.path.isfile(path)]
    if missing:
        raise OSError(f"missing {', '.join(missing)}")
    start = time.time()
    status, log = simulate.run(options.work, name, files + [BENCH], "scan_tb", libraries=[options.cells],
                               defines=["SCAN_TOP"], plusargs=["+functional"], assertions=False)
    print(f"capture edges without chains, test_mode high: simulation took {time.time() - start:.0f} s")

    failures = []
    if status != 0:
        failures.append(f"the simulator exited with {status}, see {options.work}")
    found = {(int(length), int(first)): (before, after) for length, first, before, after in
             re.findall(r"^FUNCTIONAL length=(\d+) first=(-?\d+) before=(\S) after=(\S)", log, re.M)}
    for length in RESET_LENGTHS:
        for first, expected in FUNCTIONAL_FIRST.items():
            label = f"{length}-cycle reset first sampled at C{first:+d}" if first else \
                f"{length}-cycle reset first sampled at C"
            if (length, first) not in found:
                failures.append(f"{label}: no result")
                continue
            before, after = found[(length, first)]
            print(f"{label}: mbist_done {before} before, {after} after C")
            if before != "1":
                failures.append(f"{label}: BIST had not finished before the reset")
            elif after != expected:
                failures.append(f"{label}: mbist_done {after} after C, expected {expected}")
    if not re.search(r"^END$", log, re.M):
        failures.append("the bench did not reach its end")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("prs_tile", "prs_top"))
    parser.add_argument("--netlist")
    parser.add_argument("--chains", help="chain listing of the level")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-chains")
    parser.add_argument("--cells", required=True, help="cell models")
    parser.add_argument("--models", nargs="*", default=[], help="SRAM models")
    parser.add_argument("--resets", action="store_true",
                        help="rst_n low for 1, 2 and 5 edges during the shift, test_mode high (prs_top)")
    parser.add_argument("--capture", action="store_true",
                        help="short resets around a capture with test_mode high, against a reference (prs_top)")
    parser.add_argument("--functional", action="store_true",
                        help="short resets around a functional capture edge with test_mode high, for "
                             "the RTL or a netlist without chains (prs_top)")
    parser.add_argument("--rtl", help="design description, for --functional on the RTL")
    parser.add_argument("--work", required=True)
    options = parser.parse_args()
    if (options.resets or options.capture or options.functional) and options.level != "prs_top":
        print("the core reset and its stretcher are in prs_top, so --resets, --capture and --functional "
              "need --level prs_top")
        print("FAIL")
        return 1
    if options.functional:
        try:
            failures = functional_run(options)
        except (OSError, ValueError, KeyError, TypeError, simulate.SimulatorMissing) as error:
            print(f"cannot run: {error}")
            failures = [str(error)]
        for failure in failures:
            print(f"  {failure}")
        print("FAIL" if failures else "PASS")
        return 1 if failures else 0

    failures = []
    try:
        if not options.chains or not options.netlist:
            raise ValueError("give --netlist and --chains")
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
    if options.capture:
        failures += capture_runs(options, files, defines, max(expected.values()), chains)
        for failure in failures:
            print(f"  {failure}")
        print("FAIL" if failures else "PASS")
        return 1 if failures else 0

    name = f"scan_{options.level}"
    plusargs = [f"+cycles={cycles}"]
    if options.resets:
        longest = max(expected.values())
        cycles = 2 * longest + PATTERN + 32
        name += "_resets"
        plusargs = [f"+cycles={cycles}", "+resets", f"+reset_base={longest}"]
        print(f"rst_n low for 1, 2 and 5 edges from edge {longest + 16} to {longest + 180} of the shift, test_mode high")
    start = time.time()
    try:
        status, log = simulate.run(options.work, name, files + [BENCH], "scan_tb",
                                   libraries=[options.cells], defines=defines, plusargs=plusargs)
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
        if got_length is None:
            failures.append(f"chain {chain}: the pattern did not come out within the {cycles} cycles run, expected after {length}")
        elif got_length != length:
            failures.append(f"chain {chain}: the pattern came out after {got_length} cycles, expected {length}")
        elif got_inverted != inverted:
            failures.append(f"chain {chain}: polarity {got_inverted}, expected {inverted}")
        # After the power-up reset of the runs with resets the chains hold known values from the start
        elif first_known != length - 1 and not options.resets:
            failures.append(f"chain {chain}: the output was known from cycle {first_known}, expected {length - 1}")

    for failure in failures:
        print(f"  {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
