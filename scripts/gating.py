#!/usr/bin/env python3
import argparse
import re
import sys

import netlist

GATED_LIMIT = 0.90
SLVT_LIMIT = 0.28
TILE = "prs_tile"
CONTEXTS = 5
BANKS = 4

# Gating levels: each register group and the gate in its own unit that must clock it
ROOT_GATE = "u_root_gate.u_icg"
CONTEXT_GROUPS = [
    ("window", r"g_context\[{i}\]\.u_context\.u_window\.window\[", "g_context[{i}].u_context.u_window.u_window_gate.u_icg"),
    ("vector", r"g_context\[{i}\]\.u_context\.vector\[", "g_context[{i}].u_context.u_vector_gate.u_icg"),
]
# Each bank's match SRAMs and its action SRAM behind that bank's stage gates
BANK_SRAMS = [
    (r"g_bank\[{i}\]\.u_bank\.g_match\[\d\]\.u_sram\.u_ram$", "g_bank[{i}].u_bank.u_match_gate.u_icg"),
    (r"g_bank\[{i}\]\.u_bank\.u_action\.u_ram$", "g_bank[{i}].u_bank.u_action_gate.u_icg"),
]


def drivers(module, tile_ports):
    driven = {}
    for port, direction in module.directions.items():
        if direction == "input":
            bits = netlist.bus_bits(port, *module.widths[port]) if module.widths[port] else [port]
            for bit in bits:
                driven[bit] = ("port", port, None)
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            if instance.cell == TILE:
                output = tile_ports.get(pin) == "output"
            else:
                output = pin in netlist.CELL_OUTPUTS
            if output:
                for bit in bits:
                    driven[bit] = ("cell", instance, pin)
    for left, right in module.assigns:
        for target, source in zip(left, right):
            driven[target] = ("assign", source, None)
    return driven


# Follows a clock pin back through buffers and inverters to a clock gate or a port
def clock_root(net, driven):
    for _ in range(64):
        source = driven.get(net)
        if source is None:
            return "undriven", net
        kind, item, pin = source
        if kind == "port":
            return "port", item
        if kind == "assign":
            net = item
            continue
        if item.cell.startswith("ICG"):
            return "gate", item.name
        if re.match(r"(BUF|INV|HB|CKINV)", item.cell) and "A" in item.pins:
            net = item.pins["A"][0]
            continue
        return "other", f"{item.cell} {item.name}"
    return "loop", net


def count(path, tile_ports):
    modules = netlist.read(path)
    if len(modules) != 1:
        raise ValueError(f"{path}: expected one module, found {len(modules)}")
    module = next(iter(modules.values()))
    driven = drivers(module, tile_ports)

    figures = {"flops": 0, "gated": 0, "cells": 0, "slvt": 0, "tiles": 0, "problems": [], "roots": {}}
    for instance in module.instances:
        if instance.cell == TILE:
            figures["tiles"] += 1
            continue
        if instance.cell.startswith(("ICG", "fakeram")):
            clock = instance.pins.get("CLK") or instance.pins.get("clk")
            if clock:
                figures["roots"][instance.name] = clock_root(clock[0], driven)
        flavor = netlist.threshold(instance.cell)
        if flavor is None:
            continue
        if not netlist.is_physical(instance.cell):
            figures["cells"] += 1
            figures["slvt"] += flavor == "SL"
        if not netlist.is_flop(instance.cell):
            continue
        figures["flops"] += 1
        clock = instance.pins.get("CLK")
        if not clock:
            figures["problems"].append(f"{instance.name} has no clock net")
            continue
        kind, where = clock_root(clock[0], driven)
        figures["roots"][instance.name] = (kind, where)
        if kind == "gate":
            figures["gated"] += 1
        elif kind != "port":
            figures["problems"].append(f"{instance.name}: clock traced to {kind} {where}")
    return module, figures


# The tile's gates sit behind its root gate, each context's window and vector
# registers behind gates of that context, and each bank's SRAMs behind its
# stage gates.
def gate_levels(tile, top):
    failures = []
    roots = tile["roots"]
    gates = [name for name in roots if name.endswith("u_icg")]
    root = roots.get(ROOT_GATE)
    if root is None or root[0] != "port":
        failures.append(f"tile: no root gate {ROOT_GATE} clocked from the clock port")
    stray = [name for name in gates if name != ROOT_GATE and roots[name] != ("gate", ROOT_GATE)]
    if stray:
        failures.append(f"tile: {len(stray)} gates not behind the root gate, e.g. {stray[0]}")
    print(f"tile level: {len(gates) - 1 - len(stray)} of {len(gates) - 1} gates behind {ROOT_GATE}")

    for i in range(CONTEXTS):
        for label, pattern, gate in CONTEXT_GROUPS:
            pattern, gate = pattern.format(i=i), gate.format(i=i)
            group = [name for name in roots if re.match(pattern, name)]
            behind = [name for name in group if roots[name] == ("gate", gate)]
            if not group or len(behind) != len(group):
                failures.append(f"context {i}: {len(behind)} of {len(group)} {label} registers behind {gate}")
    print(f"context level: window and vector registers of {CONTEXTS} contexts checked")

    if top is not None:
        roots = top["roots"]
        for i in range(BANKS):
            srams, behind = [], []
            for pattern, gate in BANK_SRAMS:
                found = [name for name in roots if re.match(pattern.format(i=i), name)]
                srams += found
                behind += [name for name in found if roots[name] == ("gate", gate.format(i=i))]
            if len(srams) != 4 or len(behind) != len(srams):
                failures.append(f"bank {i}: {len(behind)} of {len(srams)} SRAMs clocked through their stage gates")
        print(f"bank level: SRAM clocks of {BANKS} banks checked")
    return failures


def share(part, whole):
    return part / whole if whole else 0.0


def line(label, figures):
    print(f"{label:<10} {figures['flops']:>7} flops {figures['gated']:>7} gated "
          f"{100 * share(figures['gated'], figures['flops']):6.2f}%   "
          f"{figures['cells']:>7} cells {figures['slvt']:>7} SLVT "
          f"{100 * share(figures['slvt'], figures['cells']):6.2f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="tile netlist")
    parser.add_argument("--top", help="top netlist, whose tile instances count with the tile's figures")
    options = parser.parse_args()

    failures = []
    try:
        tile_module, tile = count(options.tile, {})
        top = None
        if options.top:
            top_module, top = count(options.top, tile_module.directions)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"cannot read the netlists: {error}")
        print("FAIL")
        return 1

    line("tile", tile)
    levels = [("tile", tile)]
    if top:
        copies = top["tiles"]
        whole = {key: top[key] + copies * tile[key] for key in ("flops", "gated", "cells", "slvt")}
        line("top", top)
        line("block", whole)
        print(f"block = top + {copies} x tile")
        levels += [("top", top), ("block", whole)]
        if copies != 8:
            failures.append(f"the top holds {copies} tiles, not 8")
        if share(whole["gated"], whole["flops"]) < GATED_LIMIT:
            failures.append(f"flops behind a clock gate under {100 * GATED_LIMIT:.0f}%")

    failures += gate_levels(tile, top)

    for label, figures in levels:
        if figures["flops"] == 0 or figures["cells"] == 0:
            failures.append(f"{label}: no flops or no cells found")
        if share(figures["slvt"], figures["cells"]) > SLVT_LIMIT:
            failures.append(f"{label}: SLVT over {100 * SLVT_LIMIT:.0f}% of cells")
    for figures in (tile, top) if top else (tile,):
        for problem in figures["problems"][:20]:
            failures.append(problem)
        if len(figures["problems"]) > 20:
            failures.append(f"{len(figures['problems']) - 20} more clock pins not traced")

    for failure in failures:
        print(f"  {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
