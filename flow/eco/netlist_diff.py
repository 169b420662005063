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
KIT_SIZE = re.compile(r"^(.*?)x(\d+|p\d+)(p\d+)?f?_ASAP7_75t_(R|L|SL)$")

# Spare kind of each function, as flow/common/spares.tcl names the kinds. A
# plain flop goes on a spare scan flop, whose scan pins stay as they are.
SPARE_KINDS = {
    "DFFHQN": "flop", "SDFH": "flop", "ICG": "gate", "NAND2": "nand", "NOR2": "nor",
    "INV": "inv", "AO21": "ao", "OA21": "oa", "XOR2": "xor", "AO22": "mux", "BUF": "buf",
    "HB1": "delay", "HB2": "delay", "HB3": "delay", "HB4": "delay",
    "TIEHI": "tiehi", "TIELO": "tielo",
}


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


def spare_kind(cell):
    match = KIT_SIZE.match(cell)
    return SPARE_KINDS.get(match.group(1)) if match else None


def is_resolved(anchor):
    if anchor[0] in ("deep", "undriven"):
        return False
    if anchor[0] == "gate":
        return all(is_resolved(inner) for _, inner in anchor[2])
    return True


# METAL PATCH
# The new logic behind the changed pins, as cells of the new netlist. A net
# whose cone the start netlist also has is taken from the start; any other is
# driven by a new cell, and the cone is followed back from there.
class MetalPatch:
    def __init__(self, start, new):
        self.start = start
        self.new = new
        self.cells = {}
        self.nets = {}
        self.faults = []
        self.start_cones = {}
        for bit, driver in start.driver.items():
            if driver[0] != "pin":
                continue
            inst = start.instances[driver[1]]
            if start.is_anchor(inst) or TIE.match(inst.cell):
                continue
            cone = start.anchor(bit)
            if cone[0] == "gate" and is_resolved(cone):
                self.start_cones.setdefault(cone, (driver[1], driver[2]))

    def driver_pin(self, bit):
        driver = self.new.driver.get(bit)
        while driver is not None and driver[0] == "net":
            driver = self.new.driver.get(driver[1])
        return driver

    # Reference of a net of the new netlist: a start pin or port, a
    # constant, or a new net
    def resolve(self, bit):
        cone = self.new.anchor(bit)
        if cone[0] == "const":
            return ("const", cone[1])
        if cone[0] == "port":
            return ("port", cone[1])
        if cone[0] == "pin" and cone[1] in self.start.instances:
            return ("pin", cone[1], cone[2])
        if cone in self.start_cones:
            return ("pin",) + self.start_cones[cone]
        if cone in self.nets:
            return ("new", self.nets[cone])
        if cone[0] == "gate" and not is_resolved(cone):
            self.faults.append(f"net {bit} has a cone deeper than {CONE_DEPTH} cells or an undriven input")
            return None
        driver = self.driver_pin(bit)
        if driver is None or driver[0] != "pin":
            self.faults.append(f"net {bit} has no driving cell")
            return None
        name = f"eco_net{len(self.nets)}"
        self.nets[cone] = name
        self.add_cell(driver[1], {driver[2]: name})
        return ("new", name)

    def add_cell(self, inst_name, outputs):
        inst = self.new.instances[inst_name]
        kind = spare_kind(inst.cell)
        if kind is None:
            self.faults.append(f"new cell {inst_name} ({inst.cell}) has no spare kind")
        record = self.cells.setdefault(inst_name, {"cell": inst.cell, "kind": kind, "pins": {}})
        directions = self.new.directions[inst.cell]
        for pin, name in outputs.items():
            record["pins"][pin] = ("new", name)
        for pin, bits in sorted(inst.pins.items()):
            if directions[pin] == "output" or pin in record["pins"]:
                continue
            record["pins"][pin] = self.resolve(bits[0])


def tcl_reference(target):
    if target[0] == "pin":
        return f"pin {{{{{target[1]}}} {target[2]}}}"
    return f"{target[0]} {{{target[1]}}}"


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
    parser.add_argument("--mode", choices=("full", "metal"), default="full",
                        help="metal: new cells go on spare cells of the start database")
    args = parser.parse_args()
    metal = args.mode == "metal"

    directions = lef_directions(args.lef)
    start = Design(args.start, args.top, directions)
    new = Design(args.new, args.top, directions)
    faults = []

    # REGISTERS AND MACROS
    start_names = {name for name, inst in start.instances.items() if start.is_anchor(inst)}
    new_names = {name for name, inst in new.instances.items() if new.is_anchor(inst)}
    added_registers = []
    for name in sorted(new_names - start_names):
        if metal and spare_kind(new.instances[name].cell) == "flop" \
                and any(name.startswith(scope + ".") for scope in args.scope):
            added_registers.append(name)
        else:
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
    patch = MetalPatch(start, new) if metal else None
    for key in changed:
        if key[0] == "port":
            faults.append(f"output port {key[1]} is driven differently: {describe(new_pins[key])}")
            continue
        if metal and new_pins[key][0] != "const":
            target = patch.resolve(new.instances[key[0]].pins[key[1]][0])
        else:
            target = reference(new_pins[key])
        if target is None and metal:
            continue
        if target is None:
            faults.append(f"{key[0]}/{key[1]} needs new logic ({describe(new_pins[key])}), which this stage does not build")
            continue
        joined = f"new net {target[1]}" if target[0] == "new" else f"net of {' '.join(target[1:])} in the start database"
        print(f"{key[0]}/{key[1]}: {describe(start_pins[key])} -> {describe(new_pins[key])}, {joined}")
        edits.append((key, target))

    if metal:
        for name in added_registers:
            if name not in patch.cells:
                faults.append(f"added register {name} reaches no changed pin inside {' '.join(args.scope)}")
        faults += patch.faults
        for name, record in patch.cells.items():
            pins = " ".join(f"{pin}={' '.join(target[1:])}" for pin, target in sorted(record["pins"].items()))
            print(f"new cell {name} ({record['cell']}, spare kind {record['kind']}): {pins}")
        print(f"{len(patch.cells)} new cells, {len(patch.nets)} new nets")

    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        return 1

    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/eco/netlist_diff.py from {args.start} and {args.new}; do not edit\n")
        out.write("# Each entry: instance, pin, and the start database's pin or port whose net it joins\n")
        out.write(f"set eco_mode {args.mode}\n")
        out.write("set eco_connections {\n")
        for (inst, pin), target in edits:
            out.write(f"  {{{{{inst}}} {pin} {tcl_reference(target)}}}\n")
        out.write("}\n")
        if metal:
            out.write("# New cells: name, spare kind, cell, and each pin with its reference\n")
            out.write("set eco_cells {\n")
            for name, record in patch.cells.items():
                pins = " ".join(f"{{{pin} {tcl_reference(target)}}}" for pin, target in sorted(record["pins"].items()))
                out.write(f"  {{{{{name}}} {record['kind']} {record['cell']} {{{pins}}}}}\n")
            out.write("}\n")
    print(f"{len(edits)} connections written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
