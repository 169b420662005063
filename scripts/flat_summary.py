#!/usr/bin/env python3
import re
import sys

RUNS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
CLOCK_PATH_RUNS = [("func", "SS", "setup"), ("func", "FF", "hold")]
CLOCK_PATH_SECTION = re.compile(r"CLOCKPATHS (\S+) (\S+) (setup|hold) (\d+) (propagated|ideal)")
CLOCK_PATH = re.compile(
    r"CLOCKPATH (?P<mode>\S+) (?P<corner>\S+) (?P<check>setup|hold) slack (?P<slack>\S+) "
    r"start (?P<start>\S+) end (?P<end>\S+) common (?P<common>\S+) common_nominal (?P<common_nominal>\S+) "
    r"launch_delay (?P<launch_delay>\S+) capture_delay (?P<capture_delay>\S+) "
    r"launch_derate (?P<launch_derate>\S+) capture_derate (?P<capture_derate>\S+) crpr (?P<crpr>\S+) "
    r"launch_cells (?P<launch_cells>\d+) capture_cells (?P<capture_cells>\d+) "
    r"launch_gates (?P<launch_gates>\d+) capture_gates (?P<capture_gates>\d+) "
    r"launch_tile (?P<launch_tile>\S+) capture_tile (?P<capture_tile>\S+)")
SCAN_ENABLE = re.compile(r"SCANEN (\S+) (\S+) (flops|gates) (top|tiles) (?P<pins>\d+) (?P<tied>\d+) (?P<timed>\d+) "
                         r"(?P<slack>none|-?\d+\.\d) ?(?P<end>\S*)")
SCAN_ENABLE_KINDS = [(kind, side) for kind in ("flops", "gates") for side in ("top", "tiles")]
OWNER = {"top": "top's", "tiles": "tiles'"}
NUMBERS = ["slack", "launch_delay", "capture_delay", "launch_derate", "capture_derate", "crpr"]


def clock_path(line):
    match = CLOCK_PATH.fullmatch(line)
    if not match:
        return None
    entry = match.groupdict()
    try:
        for key in NUMBERS:
            entry[key] = float(entry[key])
        if entry["common"] == "none":
            if entry["common_nominal"] != "-":
                return None
        else:
            entry["common_nominal"] = float(entry["common_nominal"])
    except ValueError:
        return None
    return entry


def short_tile(name):
    return name.removesuffix(".u_tile")


def main():
    results = {}
    crossings = {}
    classes = {}
    groups = []
    shares = []
    sections = {}
    clock_paths = {}
    scan_enable = {}
    unparsed = []
    for path in sys.argv[1:]:
        with open(path) as handle:
            text = handle.read()
        for mode, corner, check, wns, tns, wires in re.findall(
                r"^RESULT (\S+) (\S+) (\S+) wns (\S+) tns (\S+) wires (\S+)", text, re.M):
            results[(mode, corner)] = (check, float(wns), float(tns), wires)
        for mode, corner, direction, slack, start, end in re.findall(
                r"^CROSSING (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)", text, re.M):
            crossings.setdefault((mode, corner), []).append((direction, float(slack), start, end))
        for mode, corner, kind, slack, start, end in re.findall(
                r"^CLASS (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)", text, re.M):
            classes.setdefault((mode, corner), []).append((kind, float(slack), start, end))
        groups += re.findall(r"^GROUP (\S+) (\S+) (\S+) (\d+) (\S+) (.*?) (\S+) (\S+)$", text, re.M)
        for line in text.splitlines():
            if line.startswith("SCANEN"):
                match = SCAN_ENABLE.fullmatch(line)
                if match:
                    scan_enable[match.group(1, 2, 3, 4)] = match.groupdict()
                else:
                    unparsed.append((path, line))
        shares += re.findall(r"^SHARE (\S+) (\S+) (\S+) (\S+) mean_clock (\S+) worst_path_share (\S+) slack (\S+) "
                             r"largest_share (\S+)$", text, re.M)
        for line in text.splitlines():
            if line.startswith("CLOCKPATHS"):
                match = CLOCK_PATH_SECTION.fullmatch(line)
                if match:
                    sections[match.group(1, 2, 3)] = (int(match.group(4)), match.group(5))
                else:
                    unparsed.append((path, line))
            elif line.startswith("CLOCKPATH"):
                entry = clock_path(line)
                if entry:
                    clock_paths.setdefault((entry["mode"], entry["corner"], entry["check"]), []).append(entry)
                else:
                    unparsed.append((path, line))

    failures = []
    print(f"{'mode':<6} {'corner':<6} {'check':<6} {'WNS ps':>9} {'TNS ps':>11} wires")
    for mode, corner in RUNS:
        if (mode, corner) not in results:
            failures.append(f"{mode} at {corner}: no result")
            continue
        check, wns, tns, wires = results[(mode, corner)]
        print(f"{mode:<6} {corner:<6} {'setup' if check == 'max' else 'hold':<6} {wns:9.1f} {tns:11.1f} {wires}")
        if wns < 0:
            failures.append(f"{mode} at {corner}: WNS {wns:.1f} ps")

    print("worst paths across the tile edge")
    for mode, corner in RUNS:
        for direction, slack, start, end in crossings.get((mode, corner), []):
            print(f"  {mode:<6} {corner:<3} {direction:<10} {slack:8.1f} {start} -> {end}")

    print("worst path of each class")
    for mode, corner in RUNS:
        for kind, slack, start, end in sorted(classes.get((mode, corner), []), key=lambda item: item[1]):
            print(f"  {mode:<6} {corner:<3} {kind:<12} {slack:8.1f} {start} -> {end}")

    print("setup groups by class and endpoint unit, worst path split in ps")
    for mode, corner, group, failing, slack, split, start, end in sorted(groups, key=lambda item: float(item[4])):
        print(f"  {mode:<6} {corner:<3} {group:<28} failing {failing:>4} worst {float(slack):8.1f}  {split}")

    print("top's side of the tile inputs against the mean clock of the tile's registers, in ps")
    for mode, corner, tile, kind, mean, share, slack, largest in shares:
        print(f"  {tile:<18} {kind:<8} worst path {float(share):6.1f} (slack {float(slack):6.1f}), "
              f"largest {float(largest):6.1f}")

    # scan_en in shift, into every SE pin of the scan flops and clock gates
    print("scan_en in shift into the SE pins, worst slack in ps")
    for corner in ("SS", "FF"):
        for kind, side in SCAN_ENABLE_KINDS:
            entry = scan_enable.get(("shift", corner, kind, side))
            if entry is None:
                failures.append(f"shift at {corner}: no scan_en result for the {OWNER[side]} {kind}")
                continue
            pins, tied, timed = int(entry["pins"]), int(entry["tied"]), int(entry["timed"])
            check = "setup" if corner == "SS" else "hold"
            if timed == 0:
                print(f"  {corner:<3} {check:<6} {kind:<6} {side:<6} {pins:>6} pins, none timed; {tied} spare pins tied off")
                failures.append(f"shift at {corner}: scan_en reaches none of the {pins} SE pins of the {OWNER[side]} {kind}")
                continue
            slack = float(entry["slack"])
            print(f"  {corner:<3} {check:<6} {kind:<6} {side:<6} {pins:>6} pins, {timed:>6} timed, worst {slack:8.1f} "
                  f"at {entry['end']}; {tied} spare pins tied off")
            if timed < pins:
                failures.append(f"shift at {corner}: scan_en timed into {timed} of the {pins} SE pins of the {OWNER[side]} {kind}")
            if slack < 0:
                failures.append(f"shift at {corner}: scan_en into the {OWNER[side]} {kind}, slack {slack:.1f} ps")

    # Clock paths of the worst endpoints
    print("clock paths of the worst endpoints in func, unshared parts in ps as launch/capture")
    print(f"  {'check':<6} {'corner':<6} {'slack':>6} {'delay':>13} {'derate':>11} {'total':>6} {'crpr':>6} "
          f"{'cells':>6} {'gates':>5}  {'tiles':<20} common pin (nominal arrival)")
    for mode, corner, check in CLOCK_PATH_RUNS:
        if (mode, corner, check) not in sections:
            failures.append(f"{mode} at {corner}: no CLOCKPATH section for {check}")
            continue
        count, clocks = sections[(mode, corner, check)]
        found = clock_paths.get((mode, corner, check), [])
        if clocks == "ideal":
            print(f"  {check:<6} {corner:<6} clocks ideal at this stage, so no clock path has a delay")
        if count == 0 or len(found) != count:
            failures.append(f"{mode} at {corner}: {len(found)} {check} clock paths parsed of {count}")
        for entry in found:
            delay = f"{entry['launch_delay']:.1f}/{entry['capture_delay']:.1f}"
            derate = f"{entry['launch_derate']:.1f}/{entry['capture_derate']:.1f}"
            cells = f"{entry['launch_cells']}/{entry['capture_cells']}"
            gates = f"{entry['launch_gates']}/{entry['capture_gates']}"
            tiles = f"{short_tile(entry['launch_tile'])}/{short_tile(entry['capture_tile'])}"
            common = entry["common"]
            if common != "none":
                common += f" ({entry['common_nominal']:.1f})"
            print(f"  {check:<6} {corner:<6} {entry['slack']:6.1f} {delay:>13} {derate:>11} "
                  f"{entry['launch_derate'] + entry['capture_derate']:6.1f} {entry['crpr']:6.1f} {cells:>6} {gates:>5}  "
                  f"{tiles:<20} {common}")
            print(f"  {'':<13} {entry['start']} -> {entry['end']}")
    for path, line in unparsed:
        failures.append(f"{path}: unparsed line: {line[:120]}")

    for failure in failures:
        print(f"  {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
