#!/usr/bin/env python3
import argparse
import re
import sys


def read_abstract(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.M)
    if not size:
        raise SystemExit(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION\s+(\S+)", body)
        shapes = sorted(re.findall(r"LAYER\s+(\S+)\s*;\s*RECT\s+([^;]+?)\s*;", body))
        pins[name] = (direction.group(1) if direction else "", tuple(shapes))
    obstructions = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", text, re.M | re.S)
    return size.groups(), pins, obstructions.group(1) if obstructions else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    options = parser.parse_args()
    old_size, old_pins, old_obs = read_abstract(options.old)
    new_size, new_pins, new_obs = read_abstract(options.new)

    problems = []
    if old_size != new_size:
        problems.append(f"outline {' x '.join(old_size)} against {' x '.join(new_size)}")
    for name in sorted(set(old_pins) | set(new_pins)):
        if name not in new_pins:
            problems.append(f"pin {name} missing")
        elif name not in old_pins:
            problems.append(f"pin {name} added")
        elif old_pins[name] != new_pins[name]:
            problems.append(f"pin {name}: {old_pins[name]} against {new_pins[name]}")
    if old_obs is None or new_obs is None:
        problems.append("no obstruction section")
    elif old_obs != new_obs:
        problems.append("obstructions differ")

    print(f"outline {' x '.join(new_size)}, {len(new_pins)} pins against {len(old_pins)}")
    for problem in problems[:20]:
        print(f"  {problem}")
    if len(problems) > 20:
        print(f"  and {len(problems) - 20} more")
    print("ABSTRACTS DIFFER" if problems else "ABSTRACTS MATCH: outline, pin names, directions, layers, shapes and obstructions")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
