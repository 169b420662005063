#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import time

import simulate

BENCH = "tests/bist/bist_tb.sv"
ID = 0x50525331
STARTS = ("test_mode", "axi")
RESET_LENGTHS = (1, 2, 5)
RESET_OFFSETS = (-1, 0, 1)
POWERUP_TO_SHORT = 4


# Bit 4b+j of BIST_FAIL_MAP is bank b, SRAM j, and SRAM 3 is the action SRAM.
# The banks are generate scopes in the RTL and escaped names in a netlist.
def sram_instance(index, flat=True):
    bank, sram = divmod(index, 4)
    if sram == 3:
        path = f"g_bank[{bank}].u_bank.u_action.u_ram"
    else:
        path = f"g_bank[{bank}].u_bank.g_match[{sram}].u_sram.u_ram"
    return f"\\{path} " if flat else path


def parse_fault(text):
    fields = text.split(":")
    if len(fields) != 4 or not all(field.isdigit() for field in fields):
        raise ValueError(f"'{text}' is not SRAM:WORD:BIT:VALUE")
    sram, word, bit, value = map(int, fields)
    words, bits = (32, 46) if sram % 4 == 3 else (256, 32)
    if sram > 15 or word >= words or bit >= bits or value > 1:
        raise ValueError(f"'{text}' is outside SRAM {sram} ({words} words of {bits} bits)")
    return sram, word, bit, value


def fault_include(fault, flat=True):
    if fault is None:
        return "// no fault planted\n"
    sram, word, bit, value = fault
    path = f"dut.{sram_instance(sram, flat)}"
    return (f"initial begin\n"
            f"  {path}.stuck_enable = 1'b1;\n"
            f"  {path}.stuck_word = {word};\n"
            f"  {path}.stuck_bit = {bit};\n"
            f"  {path}.stuck_value = 1'b{value};\n"
            f"end\n")


def judge(log, expected_map):
    failures = []
    expected_fail = int(expected_map != 0)
    results = {}
    for match in re.finditer(r"^BIST (\S+) cycles=(\d+) mbist_done=(\S) mbist_fail=(\S) status=(\S+) "
                             r"status_resp=(\d+) fail_map=(\S+) map_resp=(\d+)", log, re.M):
        results[match.group(1)] = match.groups()[1:]
    for start in STARTS:
        if start not in results:
            failures.append(f"no result for BIST from {start}")
            continue
        cycles, done, fail, status, status_response, fail_map, map_response = results[start]
        print(f"  from {start}: done after {cycles} cycles, mbist_done {done}, mbist_fail {fail}, "
              f"STATUS 0x{status}, BIST_FAIL_MAP 0x{fail_map}")
        if done != "1":
            failures.append(f"mbist_done is {done} after BIST from {start}")
        if fail != str(expected_fail):
            failures.append(f"mbist_fail is {fail} after BIST from {start}, expected {expected_fail}")
        if status_response != "0" or map_response != "0":
            failures.append(f"register reads after BIST from {start} answered {status_response} and {map_response}")
        if re.search(r"[xXzZ]", status + fail_map):
            failures.append(f"unknown bits in STATUS or BIST_FAIL_MAP after BIST from {start}")
            continue
        expected_status = 0b010 | (expected_fail << 2)
        if int(status, 16) & 0b111 != expected_status:
            failures.append(f"STATUS[2:0] is {int(status, 16) & 0b111:03b} after BIST from {start}, "
                            f"expected {expected_status:03b}")
        if int(fail_map, 16) != expected_map:
            failures.append(f"BIST_FAIL_MAP is 0x{fail_map} after BIST from {start}, expected 0x{expected_map:04x}")

    identity = re.search(r"^ID (\S+) resp=(\d+)", log, re.M)
    if not identity or identity.group(1).lower() != f"{ID:08x}" or identity.group(2) != "0":
        failures.append("the ID register did not read back")
    if not re.search(r"^CTRL write resp=0$", log, re.M):
        failures.append("the write of bist_start was not answered OKAY")
    if not re.search(r"^mbist_done cleared \d+ cycles after the write: 1$", log, re.M):
        failures.append("mbist_done was not cleared when the second BIST started")
    if not re.search(r"^END$", log, re.M):
        failures.append("the bench did not reach its end")
    return failures


# A core reset stops BIST and clears it. From test_mode, still high, BIST
# starts again at E7 and runs a whole March. From the AXI port nothing starts
# again. mbist_done rises only when E2 comes after D, and then falls at E2.
def judge_resets(log, expected_map):
    failures = []
    expected_fail = int(expected_map != 0)

    powerup = re.search(r"^POWERUP test_mode cycles=(\d+) mbist_done=(\S) mbist_fail=(\S)", log, re.M)
    if not powerup:
        failures.append("no result for the BIST after power-up")
    elif powerup.group(2) != "1" or powerup.group(3) != str(expected_fail):
        failures.append(f"after power-up mbist_done is {powerup.group(2)} and mbist_fail {powerup.group(3)}, "
                        f"expected 1 and {expected_fail}")

    # The power-up level is sampled low at E0 to E7, so M is 8 and BIST starts
    # at E10, and the bench counts from E8. After a short level M is 5 and BIST
    # starts at E7, so the same March ends 4 edges later counted that way.
    periods = {}
    calibrate = re.search(r"^CALIBRATE test_mode cycles=(-?\d+) fall=(-?\d+) late=(\d)", log, re.M)
    if not calibrate or int(calibrate.group(1)) < 0:
        failures.append("a one-cycle reset after BIST from test_mode did not start it again")
    else:
        periods["test_mode"] = int(calibrate.group(1))
        print(f"  a one-cycle reset after BIST: mbist_done fell at E{calibrate.group(2)}, "
              f"BIST from test_mode done {calibrate.group(1)} edges after E0")
        if calibrate.group(2) != "2" or calibrate.group(3) != "0":
            failures.append(f"a one-cycle reset after BIST cleared mbist_done at E{calibrate.group(2)}, expected E2")
        if powerup and periods["test_mode"] != int(powerup.group(1)) + POWERUP_TO_SHORT:
            failures.append(f"after a one-cycle reset BIST from test_mode was done {periods['test_mode']} edges "
                            f"after E0, expected {int(powerup.group(1)) + POWERUP_TO_SHORT} (a start at E7)")
    calibrate = re.search(r"^CALIBRATE axi cycles=(-?\d+) resp=(\d+)", log, re.M)
    if not calibrate or int(calibrate.group(1)) < 0 or calibrate.group(2) != "0":
        failures.append("the BIST from the AXI port before the reset cases did not finish")
    else:
        periods["axi"] = int(calibrate.group(1))
        print(f"  BIST from the AXI port done {calibrate.group(1)} edges after the write")

    cases = {}
    for match in re.finditer(r"^RESET (\S+) length=(\d+) e2=(-?\d+) late=(\d) rise=(\S+) fall=(\S+) "
                             r"status=(\S+) status_resp=(\d+) fail_map=(\S+) map_resp=(\d+)", log, re.M):
        cases[(match.group(1), int(match.group(2)), int(match.group(3)))] = match.groups()[3:]
    for start in STARTS:
        running = 1 if start == "test_mode" else 0
        for length in RESET_LENGTHS:
            for offset in RESET_OFFSETS:
                name = f"{length}-cycle reset with E2 at D{offset:+d} in BIST from {start}"
                if (start, length, offset) not in cases:
                    failures.append(f"no result for the {name}")
                    continue
                late, rise, fall, status, status_response, fail_map, map_response = cases[(start, length, offset)]
                print(f"  {name}: mbist_done rose at {rise}, fell at {fall}, STATUS 0x{status}, "
                      f"BIST_FAIL_MAP 0x{fail_map}")
                expected = ("0", "1") if offset > 0 else ("none", "none")
                if late != "0":
                    failures.append(f"{name}: the reset came too late to be placed")
                if (rise, fall) != expected:
                    failures.append(f"{name}: mbist_done rose at {rise} and fell at {fall}, "
                                    f"expected {expected[0]} and {expected[1]}")
                if status_response != "0" or map_response != "0":
                    failures.append(f"{name}: register reads answered {status_response} and {map_response}")
                if re.search(r"[xXzZ]", status + fail_map):
                    failures.append(f"{name}: unknown bits in STATUS or BIST_FAIL_MAP")
                    continue
                if int(status, 16) & 0b111 != running:
                    failures.append(f"{name}: STATUS[2:0] is {int(status, 16) & 0b111:03b}, expected {running:03b}")
                if int(fail_map, 16) != 0:
                    failures.append(f"{name}: BIST_FAIL_MAP is 0x{fail_map}, expected 0x0000")

    for match in re.finditer(r"^AFTER (\S+) cycles=(-?\d+) mbist_done=(\S) mbist_fail=(\S) status=(\S+) "
                             r"status_resp=(\d+) fail_map=(\S+) map_resp=(\d+)", log, re.M):
        start, cycles, done, fail, status, status_response, fail_map, map_response = match.groups()
        periods.setdefault(start, None)
        print(f"  BIST from {start} after the resets: done after {cycles} edges, mbist_done {done}, "
              f"mbist_fail {fail}, STATUS 0x{status}, BIST_FAIL_MAP 0x{fail_map}")
        if periods[start] is not None and int(cycles) != periods[start]:
            failures.append(f"BIST from {start} after the resets took {cycles} edges, expected {periods[start]}")
        if done != "1" or fail != str(expected_fail):
            failures.append(f"after the resets BIST from {start} ends with mbist_done {done} and mbist_fail {fail}, "
                            f"expected 1 and {expected_fail}")
        if status_response != "0" or map_response != "0" or re.search(r"[xXzZ]", status + fail_map):
            failures.append(f"after the resets the reads of STATUS and BIST_FAIL_MAP failed for BIST from {start}")
        elif int(status, 16) & 0b111 != 0b010 | (expected_fail << 2) or int(fail_map, 16) != expected_map:
            failures.append(f"after the resets BIST from {start} leaves STATUS 0x{status} and BIST_FAIL_MAP "
                            f"0x{fail_map}, expected STATUS[2:0] {0b010 | (expected_fail << 2):03b} and "
                            f"0x{expected_map:04x}")
        periods[start] = "seen"
    for start in STARTS:
        if periods.get(start) != "seen":
            failures.append(f"no result for BIST from {start} after the resets")

    watch = re.search(r"^WATCH fail_alone=(\d+) unknown=(\d+)", log, re.M)
    if not watch:
        failures.append("the bench gave no count of mbist_fail without mbist_done")
    elif watch.groups() != ("0", "0"):
        failures.append(f"mbist_fail high without mbist_done in {watch.group(1)} samples, "
                        f"unknown outputs in {watch.group(2)}")
    if re.search(r"^CTRL write before the reset resp=", log, re.M):
        failures.append("a write of bist_start before a reset case was not answered OKAY")
    if not re.search(r"^END$", log, re.M):
        failures.append("the bench did not reach its end")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="top netlist")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--rtl", help="design description whose RTL is simulated instead of the netlists")
    parser.add_argument("--cells", required=True, help="cell models")
    parser.add_argument("--models", nargs="+", required=True, help="SRAM models")
    parser.add_argument("--fault", help="SRAM:WORD:BIT:VALUE, SRAM numbered as in BIST_FAIL_MAP")
    parser.add_argument("--resets", action="store_true",
                        help="short core resets in the last cycles of BIST, from test_mode and from the AXI port")
    parser.add_argument("--work", required=True)
    options = parser.parse_args()

    flat = not options.rtl
    try:
        if flat and not (options.netlist and options.tile_netlist):
            raise ValueError("give --netlist and --tile-netlist, or --rtl")
        fault = parse_fault(options.fault) if options.fault else None
        if flat:
            files = [options.netlist, options.tile_netlist] + options.models
        else:
            files = json.load(open(options.rtl))["files"] + options.models
        missing = [path for path in files + [options.cells] if not os.path.isfile(path)]
        if missing:
            raise OSError(f"missing {', '.join(missing)}")
        if fault and flat and sram_instance(fault[0]) not in open(options.netlist).read():
            raise ValueError(f"no instance {sram_instance(fault[0])} in {options.netlist}")
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"cannot read the inputs: {error}")
        print("FAIL")
        return 1

    name = "bist_planted" if fault else "bist_clean"
    if options.resets:
        name = name.replace("bist_", "bist_resets_")
    if not flat:
        name += "_rtl"
    work = os.path.join(options.work, name)
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "fault.svh"), "w") as out:
        out.write(fault_include(fault, flat))
    expected_map = 1 << fault[0] if fault else 0
    if fault:
        print(f"{name}: bit {fault[2]} of word {fault[1]} stuck at {fault[3]} in {sram_instance(fault[0], flat).strip()} "
              f"(BIST_FAIL_MAP bit {fault[0]})")

    # The design's assertions are left out, as in the reset check, because
    # their disable condition is unknown before the reset arrives.
    start = time.time()
    try:
        status, log = simulate.run(work, name, files + [BENCH], "bist_tb", libraries=[options.cells],
                                   defines=["SRAM_STUCK_BIT"] if fault else [], includes=[work],
                                   plusargs=["+resets"] if options.resets else [], assertions=False)
    except (OSError, simulate.SimulatorMissing) as error:
        print(f"the simulation did not start: {error}")
        print("FAIL")
        return 1
    print(f"{name}: simulation took {time.time() - start:.0f} s, log in {work}")

    failures = judge_resets(log, expected_map) if options.resets else judge(log, expected_map)
    if status != 0:
        failures.append(f"the simulator exited with {status}")
    for failure in failures:
        print(f"  {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
