#!/usr/bin/env python3
"""Job file and netlist copy for eqcheck, and a summary of its report."""

import argparse
import json
import os
import re
import sys


def fail(message):
    print(f"equiv: {message}", file=sys.stderr)
    sys.exit(1)


def top_module(text, top):
    match = re.search(rf"^\s*module\s+{re.escape(top)}\s*\(", text, re.M)
    if not match:
        fail(f"the netlist has no module {top}")
    end = text.find("endmodule", match.end())
    if end < 0:
        fail(f"module {top} has no endmodule")
    return match.start(), end


def remove_output(body, port):
    # The port list ends at the first ");" after the module name.
    open_at = body.index("(")
    close_at = body.index(");", open_at)
    names = [name.strip() for name in body[open_at + 1:close_at].split(",")]
    if port not in names:
        fail(f"{port} is not a port of the netlist")
    if any(name.startswith(("input", "output", "inout")) for name in names):
        fail("ports declared in the module header are not handled")
    names.remove(port)
    body = body[:open_at + 1] + ", ".join(names) + body[close_at:]

    # The output becomes a wire, so that whatever drives it stays legal and unread.
    declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
    if not declaration.search(body):
        fail(f"no output declaration of {port}")
    wire = re.compile(rf"^\s*wire\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;", re.M)
    if wire.search(body):
        return declaration.sub("", body, count=1)
    return declaration.sub(lambda found: f"{found.group(1)}wire{found.group(2).replace('wire', '', 1)}{port};",
                           body, count=1)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def prepare(arguments):
    folder = os.path.realpath(arguments.folder)
    inputs = os.path.join(folder, "in")
    reference = os.path.join(inputs, "ref.v")
    for needed in (reference, reference + ".boxes", arguments.netlist):
        if not os.path.isfile(needed):
            fail(f"{needed} is missing")

    # Netlist copy without the scan outputs
    with open(arguments.netlist) as source:
        text = source.read()
    start, end = top_module(text, arguments.top)
    body = text[start:end]
    for port in arguments.remove_port:
        body = remove_output(body, port)
    with open(os.path.join(inputs, "netlist.v"), "w") as copy:
        copy.write(text[:start] + body + text[end:])

    # Libraries by their real paths
    libraries = []
    for library in arguments.lib:
        if not os.path.isfile(library):
            fail(f"library {library} is missing")
        libraries.append(os.path.realpath(library))

    constants = ", ".join(f"{name}: {value}" for name, value in
                          (pair.split("=") for pair in arguments.constant))
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clock)}",
    ]

    # Glitch and crossing guards refuse a design with several clocks, so the rule is off.
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{constants}}}")

    # The stages of synthesis only guide the search, so a missing folder costs time, not strength.
    stages = os.path.realpath(arguments.hints) if arguments.hints else ""
    if stages and os.path.isfile(os.path.join(stages, "hints.lec")):
        lines.append(f"hints: {quoted([stages])}")
    else:
        print(f"equiv: no synthesis stages in {arguments.hints}, so the search runs without hints")

    lines += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        f"budget_rss_gb: {arguments.memory}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    print(f"equiv: {arguments.netlist} without {' '.join(arguments.remove_port)}")


def summary(arguments):
    report_path = os.path.join(arguments.folder, "report.json")
    if not os.path.isfile(report_path):
        fail(f"no report in {arguments.folder}")
    with open(report_path) as report_file:
        report = json.load(report_file)
    resources = report.get("resources", {})
    counted = report.get("counted", {})
    print(f"equiv: {report.get('verdict')} (exit {report.get('exit_code')}), "
          f"{resources.get('wall_s', 0):.0f} s, {resources.get('peak_rss_mb', 0)} MB, "
          f"{counted.get('outputs_compared', 0)} outputs and {counted.get('box_pins_compared', 0)} macro pins compared")
    if report.get("claim"):
        print(f"equiv: {report['claim']}")
    if report.get("why"):
        print(f"equiv: {report['why']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    job = commands.add_parser("prepare")
    job.add_argument("--folder", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--top", required=True)
    job.add_argument("--lib", action="append", default=[])
    job.add_argument("--clock", action="append", default=[])
    job.add_argument("--constant", action="append", default=[])
    job.add_argument("--remove-port", action="append", default=[])
    job.add_argument("--hints", default="")
    job.add_argument("--threads", type=int, default=4)
    job.add_argument("--budget", type=int, default=1800)
    job.add_argument("--memory", type=int, default=8)

    result = commands.add_parser("summary")
    result.add_argument("--folder", required=True)

    arguments = parser.parse_args()
    if arguments.command == "prepare":
        if not arguments.clock or not arguments.lib:
            fail("give at least one clock and one library")
        prepare(arguments)
    else:
        summary(arguments)


if __name__ == "__main__":
    main()
