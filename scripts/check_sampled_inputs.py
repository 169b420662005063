#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import re
import sys
import time
import tkinter

import netlist

EDGE_ARCS = {"rising_edge", "falling_edge"}
ASYNC_ARCS = {"preset", "clear"}
SETUP_ARCS = {"setup_rising", "setup_falling"}
COMBINATIONAL_ARCS = {"combinational", "combinational_rise", "combinational_fall",
                      "three_state_enable", "three_state_disable"}
DIRECTIONS = {"input", "output", "inout", "internal"}
SHOWN_PROBLEMS = 4


# LIBERTY

class LibertyPin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.gate_clock = False
        self.function = None
        self.arcs = []
        self.bus_type = None
        self.members = []


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.gate = False
        self.memory = False

    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "input"]


GROUP = re.compile(r'\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
PIN_ATTRIBUTES = {"direction", "function", "clock_gate_clock_pin", "bus_type"}


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)

    types = {}
    stack = []
    for line in text.splitlines():
        opens = line.count("{")
        closes = line.count("}")
        if opens:
            match = GROUP.match(line)
            if not match:
                raise ValueError(f"{path}: cannot read the group in '{line.strip()}'")
            kind, name = match.group(1), match.group(2).strip().strip('"')
            item = None
            if kind == "cell":
                item = LibertyCell(name)
            elif kind in ("pin", "bus") and stack and stack[-1][1] is not None:
                item = LibertyPin(name)
            elif kind == "type":
                item = {"name": name}
            elif kind == "timing":
                item = {"related_pin": "", "timing_type": "combinational"}
            elif kind == "memory" and stack and isinstance(stack[-1][1], LibertyCell):
                stack[-1][1].memory = True
            stack.append((kind, item))
        elif not closes and stack:
            match = ATTRIBUTE.match(line)
            if match:
                key, value = match.groups()
                kind, item = stack[-1]
                if kind in ("pin", "bus") and isinstance(item, LibertyPin) and key in PIN_ATTRIBUTES:
                    if key == "direction":
                        item.direction = value
                    elif key == "clock_gate_clock_pin":
                        item.gate_clock = value == "true"
                    elif key == "function":
                        item.function = value
                    else:
                        item.bus_type = value
                elif kind == "timing" and key in item or kind == "type" and item is not None:
                    item[key] = value
                elif kind == "cell" and key == "clock_gating_integrated_cell":
                    item.gate = True
        if opens and closes:
            raise ValueError(f"{path}: a group opens and closes on one line: '{line.strip()}'")
        for _ in range(closes):
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            kind, item = stack.pop()
            parent = stack[-1][1] if stack else None
            if kind == "timing" and isinstance(parent, LibertyPin):
                parent.arcs.append((item["related_pin"].replace(",", " ").split(), item["timing_type"]))
            elif kind == "type" and item is not None:
                types[item["name"]] = item
            elif kind == "pin" and isinstance(item, LibertyPin):
                if isinstance(parent, LibertyCell):
                    parent.pins[item.name] = item
                elif isinstance(parent, LibertyPin):
                    parent.members.append(item)
            elif kind == "bus" and isinstance(item, LibertyPin) and isinstance(parent, LibertyCell):
                expand_bus(parent, item, types, path)
            elif kind == "cell":
                cells[item.name] = item
    if stack:
        raise ValueError(f"{path}: unbalanced braces")


# A bus gives its bits in the order of its type, which is the order of a
# concatenation on the instance.
def expand_bus(cell, bus, types, path):
    kind = types.get(bus.bus_type)
    if kind is None:
        raise ValueError(f"{path}: bus {bus.name} of {cell.name} has no type '{bus.bus_type}'")
    first, last = int(kind["bit_from"]), int(kind["bit_to"])
    step = -1 if first >= last else 1
    order = [f"{bus.name}[{index}]" for index in range(first, last + step, step)]
    members = {member.name: member for member in bus.members}
    for name in order:
        pin = members.get(name, LibertyPin(name))
        pin.direction = pin.direction or bus.direction
        pin.arcs = bus.arcs + pin.arcs
        cell.pins[name] = pin
    cell.buses[bus.name] = order


# CONSTRAINTS

class Mode:
    def __init__(self, name):
        self.name = name
        self.clocks = {}
        self.input_delays = {}
        self.constants = {}
        self.exceptions = {}
        self.clock_groups = []
        self.clock_false_paths = set()

    def clock_of_port(self, port):
        for clock, ports in self.clocks.items():
            if port in ports:
                return clock
        return None

    def timed_together(self, first, second):
        if first == second:
            return True
        if (first, second) in self.clock_false_paths or (second, first) in self.clock_false_paths:
            return False
        for groups in self.clock_groups:
            inside = [index for index, group in enumerate(groups) if first in group or second in group]
            if inside and not any(first in groups[index] and second in groups[index] for index in inside):
                return False
        return True


IGNORED_COMMANDS = ("set_clock_uncertainty", "set_timing_derate", "set_driving_cell", "set_load",
                    "set_output_delay", "set_propagated_clock", "set_clock_latency", "set_clock_transition",
                    "set_input_transition", "set_max_transition", "set_max_fanout", "set_max_capacitance")


def options_of(args, with_value, flags=()):
    named = {}
    positional = []
    words = list(args)
    while words:
        word = words.pop(0)
        if word in with_value:
            if not words:
                raise ValueError(f"{word} takes a value")
            named.setdefault(word, []).append(words.pop(0))
        elif word in flags:
            named[word] = True
        elif word.startswith("-") and not re.match(r"-\d", word):
            raise ValueError(f"unknown option {word}")
        else:
            positional.append(word)
    return named, positional


def read_sdc(path, mode_name, module):
    mode = Mode(mode_name)
    tcl = tkinter.Tcl()
    bits = {}
    for port, direction in module.directions.items():
        width = module.widths.get(port)
        bits[port] = (direction, netlist.bus_bits(port, *width) if width else [port])

    def objects(value):
        found = []
        for word in tcl.splitlist(value):
            if word.startswith(("port:", "clock:", "cell:")):
                found.append(word)
            elif word in mode.clocks:
                found.append(f"clock:{word}")
            elif any(word == port or word in names for port, (_, names) in bits.items()):
                found.append(f"port:{word}")
            else:
                raise ValueError(f"'{word}' is neither a port nor a clock")
        return found

    def ports_in(value):
        found = []
        for item in objects(value):
            kind, name = item.split(":", 1)
            if kind != "port":
                continue
            found += bits[name][1] if name in bits else [name]
        return found

    def clocks_in(value):
        return [item.split(":", 1)[1] for item in objects(value) if item.startswith("clock:")]

    def get_ports(*args):
        named, patterns = options_of(args, ("-filter",), ("-quiet",))
        wanted = None
        if "-filter" in named:
            match = re.fullmatch(r"\s*direction\s*==\s*(\w+)\s*", named["-filter"][0])
            if not match:
                raise ValueError(f"cannot read the filter '{named['-filter'][0]}'")
            wanted = match.group(1)
        found = []
        for pattern in [word for value in patterns for word in tcl.splitlist(value)]:
            hits = []
            for port, (_, names) in bits.items():
                if fnmatch.fnmatchcase(port, pattern):
                    hits.append(port)
                elif len(names) > 1:
                    hits += [bit for bit in names if fnmatch.fnmatchcase(bit, pattern)]
            if not hits and "-quiet" not in named:
                raise ValueError(f"no port matches '{pattern}'")
            found += [f"port:{hit}" for hit in hits if wanted is None or bits[hit.split("[")[0]][0] == wanted]
        return tuple(dict.fromkeys(found))

    def all_inputs(*args):
        named, _ = options_of(args, (), ("-no_clocks",))
        clock_ports = set().union(*mode.clocks.values()) if mode.clocks else set()
        return tuple(f"port:{port}" for port, (direction, names) in bits.items()
                     if direction == "input" and not ("-no_clocks" in named and set(names) & clock_ports))

    def all_outputs(*args):
        return tuple(f"port:{port}" for port, (direction, _) in bits.items() if direction == "output")

    def get_clocks(*args):
        _, patterns = options_of(args, (), ("-quiet",))
        found = [f"clock:{clock}" for value in patterns for pattern in tcl.splitlist(value)
                 for clock in mode.clocks if fnmatch.fnmatchcase(clock, pattern)]
        if not found:
            raise ValueError(f"no clock matches {' '.join(patterns)}")
        return tuple(found)

    def all_clocks(*args):
        return tuple(f"clock:{clock}" for clock in mode.clocks)

    def get_lib_cells(*args):
        return tuple(f"cell:{word}" for value in args for word in tcl.splitlist(value))

    def create_clock(*args):
        named, positional = options_of(args, ("-name", "-period", "-waveform"), ("-add",))
        ports = [port for value in positional for port in ports_in(value)]
        name = named["-name"][0] if "-name" in named else ports[0]
        mode.clocks.setdefault(name, set()).update(ports)

    def set_input_delay(*args):
        named, positional = options_of(args, ("-clock", "-reference_pin"),
                                       ("-max", "-min", "-rise", "-fall", "-add_delay", "-clock_fall",
                                        "-network_latency_included", "-source_latency_included"))
        if "-clock" not in named:
            raise ValueError("set_input_delay without -clock")
        clock = named["-clock"][0].split(":", 1)[-1]
        for value in positional[1:]:
            for port in ports_in(value):
                mode.input_delays.setdefault(port, set()).add(clock)

    def set_case_analysis(*args):
        _, positional = options_of(args, ())
        value = positional[0]
        for item in positional[1:]:
            for port in ports_in(item):
                mode.constants[port] = value

    def exception(command):
        def record(*args):
            named, _ = options_of(args, ("-from", "-to", "-through"),
                                  ("-setup", "-hold", "-rise", "-fall", "-ignore_clock_latency", "-reset_path"))
            sources = [item for value in named.get("-from", []) for item in objects(value)]
            targets = [clock for value in named.get("-to", []) for clock in clocks_in(value)] or None
            for item in sources:
                kind, name = item.split(":", 1)
                if kind == "port":
                    for port in ports_in(item):
                        mode.exceptions.setdefault(port, []).append((command, targets))
                elif kind == "clock" and targets and command == "set_false_path" and "-hold" not in named:
                    for target in targets:
                        mode.clock_false_paths.add((name, target))
        return record

    def set_clock_groups(*args):
        named, _ = options_of(args, ("-name", "-group"),
                              ("-asynchronous", "-logically_exclusive", "-physically_exclusive", "-allow_paths"))
        mode.clock_groups.append([set(clocks_in(value)) for value in named.get("-group", [])])

    # The sign-off helper places port budgets at the mean clock arrival in a
    # timer, so only the clock that it names is kept here.
    def source(*args):
        with open(args[-1]) as handle:
            if "proc at_mean_arrival" not in handle.read():
                raise ValueError(f"cannot source {args[-1]}")

    commands = {"get_ports": get_ports, "all_inputs": all_inputs, "all_outputs": all_outputs,
                "get_clocks": get_clocks, "all_clocks": all_clocks, "get_lib_cells": get_lib_cells,
                "create_clock": create_clock, "set_input_delay": set_input_delay,
                "set_case_analysis": set_case_analysis, "set_false_path": exception("set_false_path"),
                "set_max_delay": exception("set_max_delay"), "set_min_delay": exception("set_min_delay"),
                "set_clock_groups": set_clock_groups, "source": source}
    errors = []
    for name, command in commands.items():
        tcl.createcommand(name, lambda *args, command=command: call(command, args, errors))
    for name in IGNORED_COMMANDS:
        tcl.createcommand(name, lambda *args: "")
    tcl.eval("proc at_mean_arrival {clock} { list -clock $clock }")
    tcl.eval("proc mean_clock_arrival {clock {corner {}}} { return 0.0 }")
    tcl.eval("rename unknown {}")

    with open(path) as handle:
        text = handle.read()
    try:
        tcl.eval(text)
    except tkinter.TclError as error:
        trace = re.search(r'while executing\n"(.*?)"(?:\n|$)', tcl.getvar("errorInfo"), re.S)
        where = f" in '{trace.group(1)}'" if trace else ""
        raise ValueError(f"{path}: {errors[-1] if errors else error}{where}") from None
    if not mode.clocks:
        raise ValueError(f"{path}: no clock")
    return mode


# Tcl drops the text of an error raised in a Python command, so it is kept aside
def call(command, args, errors):
    try:
        result = command(*args)
    except (ValueError, KeyError, IndexError, OSError) as error:
        errors.append(str(error))
        raise tkinter.TclError(str(error)) from None
    return "" if result is None else result


# NETLIST

class Design:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.instances = {}
        self.connections = {}
        self.drivers = {}
        self.problems = {}

        for port, direction in module.directions.items():
            if direction in ("input", "inout"):
                width = module.widths.get(port)
                for bit in (netlist.bus_bits(port, *width) if width else [port]):
                    self.drivers.setdefault(bit, []).append(("port", bit))
        for left, right in module.assigns:
            if len(left) != len(right):
                raise ValueError(f"assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                self.drivers.setdefault(target, []).append(("assign", source))

        for instance in module.instances:
            self.instances[instance.name] = instance
            cell = cells.get(instance.cell)
            connections = {}
            self.connections[instance.name] = connections
            for pin, nets in instance.pins.items():
                if not nets:
                    continue
                if cell is None:
                    for net in nets:
                        self.problems[net] = f"cell {instance.cell} of {instance.name} is in no Liberty file"
                    continue
                names = cell.buses.get(pin, [pin])
                if len(names) != len(nets):
                    for net in nets:
                        self.problems[net] = f"pin {pin} of {instance.name} has {len(nets)} bits, " \
                                             f"its Liberty {len(names)}"
                    continue
                for name, net in zip(names, nets):
                    connections[name] = net
                    liberty_pin = cell.pins.get(name)
                    if liberty_pin is None or liberty_pin.direction not in DIRECTIONS:
                        self.problems[net] = f"pin {name} of {instance.cell} ({instance.name}) has no direction"
                    elif liberty_pin.direction in ("output", "inout"):
                        self.drivers.setdefault(net, []).append(("cell", instance.name, name))

    def driver(self, net):
        if net.startswith("1'b"):
            return ("constant", net) if net[-1] in "01" else ("unknown", f"constant {net}")
        found = self.drivers.get(net, [])
        if not found:
            return ("unknown", self.problems.get(net, f"net {net} has no driver"))
        if len(found) > 1:
            return ("unknown", f"net {net} has {len(found)} drivers")
        return found[0]

    def cell_of(self, name):
        return self.cells[self.instances[name].cell]


# LAUNCH POINTS

class Tracer:
    def __init__(self, design):
        self.design = design
        self.registers = {}
        self.clock_roots = {}

    # Every launch point in the combinational fan-in of a net, as
    # ("port", bit), ("constant", text), ("register", instance, clock pin)
    # or ("unknown", reason)
    def launches(self, net):
        design = self.design
        found = set()
        done = set()
        stack = [(net, None)]
        path = set()
        while stack:
            net, children = stack[-1]
            if children is None:
                if net in done:
                    stack.pop()
                    continue
                path.add(net)
                children = []
                source = design.driver(net)
                if source[0] == "assign":
                    children.append(source[1])
                elif source[0] == "cell":
                    _, name, pin = source
                    cell = design.cell_of(name)
                    arcs = cell.pins[pin].arcs
                    # An arc from another output (the full adder's SN from CON) adds no
                    # fan-in of its own, so only input pins are followed.
                    combinational = {related for pins, kind in arcs if kind in COMBINATIONAL_ARCS
                                     for related in pins
                                     if related not in cell.pins or cell.pins[related].direction != "output"}
                    for pins, kind in arcs:
                        if kind in EDGE_ARCS:
                            for related in pins:
                                found.add(("register", name, related))
                    if not any(kind in EDGE_ARCS | COMBINATIONAL_ARCS for _, kind in arcs):
                        function = cell.pins[pin].function
                        if function in ("0", "1") and not arcs:
                            found.add(("constant", f"{cell.name} {name}"))
                        else:
                            found.add(("unknown", f"output {pin} of {cell.name} ({name}) has no clock "
                                                  f"or combinational arc"))
                    for related in sorted(combinational):
                        child = design.connections[name].get(related)
                        if child is None:
                            found.add(("unknown", f"pin {related} of {name} is not connected"))
                        else:
                            children.append(child)
                else:
                    found.add(source)
                stack[-1] = (net, children)
            if children:
                child = children.pop()
                if child in path:
                    found.add(("unknown", f"combinational loop through {child}"))
                elif child not in done:
                    stack.append((child, None))
            else:
                path.discard(net)
                done.add(net)
                stack.pop()
        return found

    # The port at the root of a clock net, through buffers, inverters and clock gates
    def clock_root(self, net):
        if net in self.clock_roots:
            return self.clock_roots[net]
        design = self.design
        start = net
        seen = set()
        result = None
        while result is None:
            if net in seen:
                result = ("unknown", f"clock loop through {net}")
                break
            seen.add(net)
            source = design.driver(net)
            if source[0] == "assign":
                net = source[1]
            elif source[0] == "cell":
                _, name, pin = source
                cell = design.cell_of(name)
                inputs = cell.inputs()
                kinds = {kind for _, kind in cell.pins[pin].arcs}
                if cell.gate:
                    clock_pins = [item.name for item in inputs if item.gate_clock]
                elif len(inputs) == 1 and kinds and kinds <= COMBINATIONAL_ARCS:
                    clock_pins = [inputs[0].name]
                else:
                    clock_pins = []
                if len(clock_pins) != 1 or clock_pins[0] not in design.connections[name]:
                    result = ("unknown", f"clock passes {cell.name} {name}")
                else:
                    net = design.connections[name][clock_pins[0]]
            elif source[0] == "port":
                result = source
            elif source[0] == "constant":
                result = ("unknown", f"clock tied to {source[1]}")
            else:
                result = source
        self.clock_roots[start] = result
        return result

    # Clock root and asynchronous fan-in of a register or macro launch
    def register(self, name, clock_pin):
        key = (name, clock_pin)
        if key in self.registers:
            return self.registers[key]
        self.registers[key] = (("unknown", f"asynchronous pins of {name} loop back"), {})
        design = self.design
        cell = design.cell_of(name)
        connection = design.connections[name]
        root = self.clock_root(connection[clock_pin]) if clock_pin in connection else \
            ("unknown", f"clock pin {clock_pin} of {name} is not connected")
        asynchronous = {}
        for pin in cell.pins.values():
            for pins, kind in pin.arcs:
                if kind in ASYNC_ARCS:
                    for related in pins:
                        if related not in asynchronous:
                            net = connection.get(related)
                            asynchronous[related] = self.launches(net) if net else \
                                {("unknown", f"pin {related} of {name} is not connected")}
        self.registers[key] = (root, asynchronous)
        return self.registers[key]


# JUDGEMENT

def clock_name(mode, root):
    if root[0] != "port":
        return None, root[1]
    clock = mode.clock_of_port(root[1])
    if clock is None:
        return None, f"clock port {root[1]} has no clock in {mode.name}"
    return clock, None


def port_problem(mode, port, clock, notes):
    if port in mode.constants:
        return None
    if mode.clock_of_port(port):
        return f"clock port {port} used as data"
    for command, targets in mode.exceptions.get(port, []):
        if targets is None or clock in targets:
            return f"asynchronous port {port} ({command})"
    timed = mode.input_delays.get(port, set())
    if clock in timed:
        return None
    if not timed:
        return f"asynchronous port {port} (no input delay)"
    together = [other for other in timed if mode.timed_together(other, clock)]
    if together:
        notes.add(f"port {port} on {together[0]}")
        return None
    return f"port {port} timed against {', '.join(sorted(timed))}, not {clock}"


def constant_problem(mode, launch):
    kind, name = launch[0], launch[1]
    if kind == "constant" or kind == "port" and name in mode.constants:
        return None
    if kind == "port":
        return f"port {name}"
    if kind == "register":
        return f"register {name}"
    return name


def launch_problem(mode, tracer, launch, clock, notes):
    kind = launch[0]
    if kind == "constant":
        return None
    if kind == "port":
        return port_problem(mode, launch[1], clock, notes)
    if kind == "unknown":
        return f"unclassified: {launch[1]}"

    _, name, clock_pin = launch
    root, asynchronous = tracer.register(name, clock_pin)
    for pin, launches in sorted(asynchronous.items()):
        sources = sorted(filter(None, (constant_problem(mode, item) for item in launches)))
        if sources:
            return f"asynchronous launch {name} ({pin} from {', '.join(sources)})"
    launch_clock, why = clock_name(mode, root)
    if launch_clock is None:
        return f"register {name}: {why}"
    if launch_clock == clock:
        return None
    if mode.timed_together(launch_clock, clock):
        notes.add(f"register {name} on {launch_clock}")
        return None
    return f"register {name} on {launch_clock}, not {clock}"


def sampled_pins(cell):
    for pin in cell.pins.values():
        if pin.direction != "input":
            continue
        clocks = sorted({related for pins, kind in pin.arcs if kind in SETUP_ARCS for related in pins})
        if clocks:
            yield pin.name, clocks


def check(design, modes, tracer):
    failures = []
    figures = {mode.name: {"gates": 0, "srams": 0, "gate pins": 0, "sram pins": 0, "unused spare gates": 0, "launches": set(),
                           "problems": set(), "notes": {}} for mode in modes}
    for name, instance in sorted(design.instances.items()):
        cell = design.cells.get(instance.cell)
        if cell is None or not (cell.gate or cell.memory):
            continue
        kind = "gate" if cell.gate else "sram"
        connection = design.connections[name]
        # A spare gate that clocks nothing samples nothing
        if cell.gate and name.startswith("spare_") and not connection.get("GCLK"):
            for mode in modes:
                figures[mode.name]["unused spare gates"] += 1
            continue
        pins = list(sampled_pins(cell))
        if not pins:
            failures += [(mode.name, name, "-", f"{cell.name} has no sampled pin in its Liberty") for mode in modes]
            continue
        for mode in modes:
            figures[mode.name][f"{kind}s"] += 1

        for pin, clock_pins in pins:
            net = connection.get(pin)
            launches = tracer.launches(net) if net else {("unknown", "pin is not connected")}
            for mode in modes:
                figure = figures[mode.name]
                figure[f"{kind} pins"] += 1
                figure["launches"] |= launches
                notes = set()
                problems = set()
                for clock_pin in clock_pins:
                    root = tracer.clock_root(connection[clock_pin]) if clock_pin in connection else \
                        ("unknown", f"clock pin {clock_pin} is not connected")
                    clock, why = clock_name(mode, root)
                    if clock is None:
                        problems.add(f"own clock: {why}")
                        continue
                    for launch in launches:
                        problem = launch_problem(mode, tracer, launch, clock, notes)
                        if problem:
                            problems.add(problem)
                    for note in notes:
                        figure["notes"].setdefault(f"{note} into {clock}", []).append(f"{name} {pin}")
                if problems:
                    figure["problems"] |= problems
                    problems = sorted(problems)
                    shown = "; ".join(problems[:SHOWN_PROBLEMS])
                    if len(problems) > SHOWN_PROBLEMS:
                        shown += f"; and {len(problems) - SHOWN_PROBLEMS} more"
                    failures.append((mode.name, name, pin, shown))
    return failures, figures


def report(label, modes, failures, figures):
    order = [mode.name for mode in modes]
    for mode, instance, pin, problem in sorted(failures, key=lambda item: (order.index(item[0]), item[1:])):
        print(f"FAIL {label} {mode} {instance} {pin}: {problem}")
    for mode in order:
        figure = figures[mode]
        failing = sum(1 for item in failures if item[0] == mode)
        print(f"{label} {mode}: {figure['gates']} clock gates ({figure['gate pins']} pins), "
              f"{figure['srams']} SRAMs ({figure['sram pins']} pins), {figure['unused spare gates']} unused spare gates, "
              f"{len(figure['launches'])} launch points, "
              f"{failing} pins failing, {len(figure['problems'])} distinct problem"
              f"{'' if len(figure['problems']) == 1 else 's'}")
        for note, targets in sorted(figure["notes"].items()):
            more = f" and {len(targets) - 2} more" if len(targets) > 2 else ""
            print(f"  timed across related clocks: {note} at {', '.join(sorted(targets)[:2])}{more}")


# The planted netlist passes only when exactly the listed pins fail
def compare(failures, path):
    with open(path) as handle:
        expected = {tuple(line.split()) for line in handle if line.strip() and not line.startswith("#")}
    found = {(mode, instance, pin) for mode, instance, pin, _ in failures}
    for item in sorted(expected - found):
        print(f"planted failure not reported: {' '.join(item)}")
    for item in sorted(found - expected):
        print(f"failure not planted: {' '.join(item)}")
    print(f"{len(expected & found)} of {len(expected)} planted failures reported, {len(found - expected)} others")
    return expected == found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--sdc", action="append", required=True, help="MODE=FILE, once per mode")
    parser.add_argument("--expect", help="list of MODE INSTANCE PIN that must fail, and nothing else")
    options = parser.parse_args()

    start = time.time()
    try:
        cells = {}
        for path in options.liberty:
            read_liberty(path, cells)
        modules = netlist.read(options.netlist)
        if len(modules) != 1:
            raise ValueError(f"{options.netlist}: expected one module, found {len(modules)}")
        module = next(iter(modules.values()))
        modes = []
        for item in options.sdc:
            mode, _, path = item.partition("=")
            if not path:
                raise ValueError(f"--sdc {item}: give MODE=FILE")
            modes.append(read_sdc(path, mode, module))
        design = Design(module, cells)
        failures, figures = check(design, modes, Tracer(design))
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"cannot run the check: {error}")
        print("SAMPLED INPUTS FAIL")
        return 1

    label = module.name
    report(label, modes, failures, figures)
    checked = sum(figure["gates"] + figure["srams"] for figure in figures.values())
    print(f"{label}: {options.netlist}, {len(design.instances)} instances, "
          f"modes {' '.join(item.name for item in modes)}, {len(failures)} failing pins, {time.time() - start:.1f} s")
    if not checked:
        print(f"no clock gate or SRAM in {options.netlist}")
        passed = False
    elif options.expect:
        passed = compare(failures, options.expect)
    else:
        passed = not failures
    print("SAMPLED INPUTS PASS" if passed else "SAMPLED INPUTS FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
