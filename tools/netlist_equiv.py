#!/usr/bin/env python3
"""Equivalence of a layout netlist with a synthesized netlist, register by register, by eqcheck."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import equiv_job  # noqa: E402

# Lockup latches feed only SI pins, which the held scan_en keeps out of the logic. eqcheck would
# find no partner for them in the golden and leave the flops behind them undecided, so the copy
# reads each one as a buffer.
LOCKUP = re.compile(r"DLLx\d_ASAP7_75t_\w+ (\S+) \(\.CLK\([^)]*\),\s*\.D\(([^)]*)\),\s*\.Q\(([^)]*)\)\);")


def copy_without(source, target, top, ports, lockups):
    with open(source) as netlist:
        text = netlist.read()
    start, end = equiv_job.top_module(text, top)
    body = text[start:end]
    for port in ports:
        body = equiv_job.remove_output(body, port)
    count = 0
    if lockups:
        body, count = LOCKUP.subn(lambda found: f"BUFx2_ASAP7_75t_L {found.group(1)} "
                                                f"(.A({found.group(2)}), .Y({found.group(3)}));", body)
    with open(target, "w") as copy:
        copy.write(text[:start] + body + text[end:])
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--golden", required=True, help="synthesized netlist")
    parser.add_argument("--candidate", required=True, help="netlist of the layout")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--threads", default="4")
    parser.add_argument("--budget", default="1200")
    parser.add_argument("--memory", default="8")
    options = parser.parse_args()

    # eqcheck refuses inputs in its own folder and paths through links
    folder = os.path.realpath(options.folder)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs, exist_ok=True)
    for name in ("report.json", "eqcheck.out", "eqcheck.log"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))
    copy_without(options.golden, os.path.join(inputs, "golden.v"), options.top, options.remove_port, False)
    lockups = copy_without(options.candidate, os.path.join(inputs, "candidate.v"), options.top,
                           options.remove_port, True)
    with open(os.path.join(inputs, "boxes.v"), "w") as boxes:
        boxes.write("/* the macros come from their Liberty views */\n")

    libraries = [os.path.realpath(library) for library in options.lib]
    for library in libraries:
        if not os.path.isfile(library):
            equiv_job.fail(f"library {library} is missing")
    constants = ", ".join(f"{name}: {value}" for name, value in (pair.split("=") for pair in options.constant))
    lines = [
        "input_paths:",
        "  - ['in/golden.v', 'in/boxes.v']",
        "  - ['in/candidate.v', 'in/boxes.v']",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: {equiv_job.quoted(libraries)}",
        "mode: strict",
        f"clock: {equiv_job.quoted(options.clock)}",
    ]
    if len(options.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    lines += [
        f"threads: {options.threads}",
        f"budget_wall_s: {options.budget}",
        f"budget_rss_gb: {options.memory}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    print(f"equiv: {options.candidate} against {options.golden}, register by register, "
          f"{lockups} lockup latches read as buffers")

    # Only exit 0 passes: a real difference can also end as 2
    with open(os.path.join(folder, "eqcheck.out"), "w") as output:
        status = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=folder, stdout=output,
                                 stderr=subprocess.STDOUT)
    with open(os.path.join(folder, "eqcheck.out")) as output:
        for line in output:
            if "diagnosis: points that differ" in line or "diagnosis: suspect" in line:
                print("equiv: " + line.split("diagnosis: ", 1)[1].strip()[:300])
    equiv_job.summary(argparse.Namespace(folder=folder))
    return status


if __name__ == "__main__":
    sys.exit(main())
