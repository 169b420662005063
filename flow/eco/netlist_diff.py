#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import netlist  # noqa: E402

# Depth to which a combinational cone is compared, in cells
CONE_DEPTH = 6

SEQUENTIAL = re.compile(r"(DFF|SDF|ICG|DHL|DLL)\w*_ASAP7_75t_")
TIE = re.compile(r"TIE(HI|LO)x\w*_ASAP7_75t_")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
TRANSPARENT = re.compile(r"(BUF|HB)\w*_ASAP7_75t_")


# A kit cell's function, without its size and threshold flavor
def function(cell):
    return re.sub(r"x\d+(p\d+)?f?_ASAP7_75t_(R|L|SL)$", "", cell)


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = pin = None
    return directions


class Design:
    def __init__(self, path, top, directions):
        modules = netlist.read(path)
        if top not in modules:
            sys.exit(f"{path}: no module {top}")
        self.module = modules[top]
        self.directions = directions
        self.instances = {inst.name: inst for inst in self.module.instances}
        self.driver = {}
        self.loads = {}
        for name, direction in self.module.directions.items():
            if direction == "input":
                for bit in self.port_bits(name):
                    self.driver[bit] = ("port", bit)
        for left, right in self.module.assigns:
            for target, source in zip(left, right):
                self.driver[target] = ("net", source)
        for inst in self.module.instances:
            pins = directions.get(inst.cell)
            if pins is None:
                sys.exit(f"{path}: no LEF for cell {inst.cell} of {inst.name}")
            inst.pins = self.bit_pins(inst, pins, path)
            for pin, bits in inst.pins.items():
                for bit in bits:
                    if pins[pin] == "output":
                        self.driver[bit] = ("pin", inst.name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((inst.name, pin))
        self.memo = {}

    # A macro's bus pin is one LEF pin a bit, most significant bit first
    @staticmethod
    def bit_pins(inst, pins, path):
        result = {}
        for pin, bits in inst.pins.items():
            if pin in pins:
                result[pin] = bits
                continue
            indices = sorted((int(name[len(pin) + 1:-1]) for name in pins
                              if name.startswith(pin + "[") and name.endswith("]")), reverse=True)
            if len(indices) != len(bits):
                sys.exit(f"{path}: cell {inst.cell} has no pin {pin} of {len(bits)} bits ({inst.name})")
            for index, bit in zip(indices, bits):
                result[f"{pin}[{index}]"] = [bit]
        return result

    def port_bits(self, name):
        width = self.module.widths.get(name)
        return netlist.bus_bits(name, *width) if width else [name]

    def is_anchor(self, inst):
        return SEQUENTIAL.match(inst.cell) or not KIT_CELL.search(inst.cell)

    # What drives a net: a port, a constant, an anchor's pin, or a cone of
    # gates down to those, without the names that synthesis makes up
    def anchor(self, net, depth=CONE_DEPTH):
        key = (net, depth)
        if key in self.memo:
            return self.memo[key]
        if net.startswith("1'b"):
            result = ("const", net[3:])
        else:
            driver = self.driver.get(net)
            if driver is None:
                result = ("undriven",)
            elif driver[0] == "port":
                result = ("port", driver[1])
            elif driver[0] == "net":
                result = self.anchor(driver[1], depth)
            else:
                inst = self.instances[driver[1]]
                if TIE.match(inst.cell):
                    result = ("const", "1" if inst.cell.startswith("TIEHI") else "0")
                elif self.is_anchor(inst):
                    result = ("pin", inst.name, driver[2])
                elif TRANSPARENT.match(inst.cell):
                    result = self.anchor(inst.pins["A"][0], depth)
                elif depth == 0:
                    result = ("deep", function(inst.cell))
                else:
                    inputs = []
                    for pin in sorted(inst.pins):
                        if self.directions[inst.cell][pin] != "output":
                            for bit in inst.pins[pin]:
                                inputs.append((pin, self.anchor(bit, depth - 1)))
                    result = ("gate", function(inst.cell), tuple(inputs))
        self.memo[key] = result
        return result

    def anchored_pins(self):
        pins = {}
        for inst in self.module.instances:
            if not self.is_anchor(inst):
                continue
            for pin, bits in inst.pins.items():
                if self.directions[inst.cell][pin] == "output" or len(bits) != 1:
                    continue
                pins[(inst.name, pin)] = self.anchor(bits[0])
        for name, direction in self.module.directions.items():
            if direction == "output":
                for bit in self.port_bits(name):
                    pins[("port", bit)] = self.anchor(bit)
        return pins


def describe(anchor):
    if anchor[0] in ("port", "const"):
        return f"{anchor[0]} {anchor[1]}"
    if anchor[0] == "pin":
        return f"{anchor[1]}/{anchor[2]}"
    return f"{anchor[0]} cell {anchor[1]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="synthesized netlist of the start database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--top", default="prs_top")
    parser.add_argument("--scope", nargs="+", required=True, help="instances whose logic the patches change")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    start = Design(args.start, args.top, directions)
    new = Design(args.new, args.top, directions)
    faults = []

    # REGISTERS AND MACROS
    start_names = {name for name, inst in start.instances.items() if start.is_anchor(inst)}
    new_names = {name for name, inst in new.instances.items() if new.is_anchor(inst)}
    for name in sorted(new_names - start_names):
        faults.append(f"added register or macro {name}: needs new cells, which this stage does not place")
    for name in sorted(start_names - new_names):
        faults.append(f"removed register or macro {name}: not carried")
    for name in sorted(start_names & new_names):
        if function(start.instances[name].cell) != function(new.instances[name].cell):
            faults.append(f"{name} is {start.instances[name].cell} at the start and {new.instances[name].cell} now")

    # CHANGED CONNECTIONS
    start_pins = start.anchored_pins()
    new_pins = new.anchored_pins()
    # Synthesis may map logic outside the changed instances in another
    # equivalent way. Only pins inside them are carried, and the sign-off
    # equivalence check proves the result against the new netlist.
    def in_scope(key):
        return key[0] != "port" and any(key[0] == name or key[0].startswith(name + ".") for name in args.scope)

    differing = sorted(key for key in new_pins if key in start_pins and new_pins[key] != start_pins[key])
    changed = [key for key in differing if in_scope(key)]
    outside = [key for key in differing if not in_scope(key)]
    compared = sum(1 for key in new_pins if key in start_pins)
    print(f"compared {compared} register, macro and output pins; {len(changed)} changed inside "
          f"{' '.join(args.scope)}; {len(outside)} mapped differently outside, left to the equivalence check")
    for key in outside[:20]:
        print(f"  outside: {key[0]}/{key[1]}")
    if not changed:
        faults.append(f"nothing changed inside {' '.join(args.scope)}")

    # A constant goes first to a tie that the change frees, so that no tie is
    # left without a load; then to any tie of that value.
    def reference(anchor):
        kind = anchor[0]
        if kind == "pin":
            return ("pin", anchor[1], anchor[2])
        if kind not in ("port", "const"):
            return None
        freed = [key for key in changed if start_pins[key] == anchor and key[0] != "port"]
        others = [key for key, value in sorted(start_pins.items()) if value == anchor and key[0] != "port"]
        for key in freed + others:
            return ("pin", key[0], key[1])
        if kind == "port":
            return ("port", anchor[1])
        return None

    edits = []
    for key in changed:
        if key[0] == "port":
            faults.append(f"output port {key[1]} is driven differently: {describe(new_pins[key])}")
            continue
        target = reference(new_pins[key])
        if target is None:
            faults.append(f"{key[0]}/{key[1]} needs new logic ({describe(new_pins[key])}), which this stage does not build")
            continue
        print(f"{key[0]}/{key[1]}: {describe(start_pins[key])} -> {describe(new_pins[key])}, "
              f"net of {' '.join(target[1:])} in the start database")
        edits.append((key, target))

    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        return 1

    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/eco/netlist_diff.py from {args.start} and {args.new}; do not edit\n")
        out.write("# Each entry: instance, pin, and the start database's pin or port whose net it joins\n")
        out.write("set eco_connections {\n")
        for (inst, pin), target in edits:
            if target[0] == "pin":
                joined = f"{{{{{target[1]}}} {target[2]}}}"
            else:
                joined = f"{{{target[1]}}}"
            out.write(f"  {{{{{inst}}} {pin} {target[0]} {joined}}}\n")
        out.write("}\n")
    print(f"{len(edits)} connections written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
