#!/usr/bin/env python3
import argparse
import os
import re
import shutil


def drop_outputs(text, ports):
    for port in ports:
        text = re.sub(r"^(\s*)%s,\n" % re.escape(port), "", text, count=1, flags=re.M)
        text = re.sub(r",\s*%s\s*\)" % re.escape(port), ")", text, count=1)
        text = re.sub(r"^(\s*)output(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port),
                      lambda m: "%swire%s %s;" % (m.group(1), m.group(2) or "", port), text, count=1, flags=re.M)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="1200")
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs, exist_ok=True)

    with open(args.netlist) as source:
        netlist = drop_outputs(source.read(), args.remove_port)
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(netlist)
    hints = os.path.join(inputs, "stages")
    shutil.rmtree(hints, ignore_errors=True)
    shutil.copytree(args.stages, hints)

    constants = ", ".join("%s: %s" % tuple(item.split("=")) for item in args.constant)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: [%s]" % ", ".join("'%s'" % os.path.realpath(lib) for lib in args.lib),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [%s]" % ", ".join("'%s'" % clock for clock in args.clock),
        "hints: ['in/stages']",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "threads: %s" % args.threads,
        "budget_wall_s: %s" % args.wall,
    ]
    if constants:
        job.append("constants: {%s}" % constants)
    # Two related clocks: the crossings between them are the bench's to test
    if len(args.clock) > 1:
        job.append("control_rule: off")
    with open(os.path.join(work, "job.yaml"), "w") as target:
        target.write("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
