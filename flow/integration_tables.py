#!/usr/bin/env python3
"""Pin and clock insertion tables of the routed block for the integration notes, as RST includes."""

import argparse
import collections
import os
import re
import shlex
import subprocess
import sys

MODES = ("func", "bist", "shift", "capture")
CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk", "ring_clk", "tck")
EDGE_TOLERANCE_UM = 1.0
TIMEOUT_S = 600
SCRIPT = "flow/integration_tables.tcl"
VERTICES = ("south-west corner", "north-west corner", "north end of the notch's west edge", "inner corner",
            "east end of the notch's south edge", "south-east corner")


def measure(options, mode, corner, table):
    environment = dict(os.environ, PLATFORM_DIR=options.platform, BUILD_DIR=options.work,
                       INTEGRATION_LAYOUT=os.path.abspath(options.layout),
                       INTEGRATION_SPEF=os.path.abspath(options.spef.format(corner=corner)),
                       INTEGRATION_MODE=mode, INTEGRATION_CORNER=corner, INTEGRATION_TABLE=table)
    if mode == MODES[0] and corner == CORNERS[0]:
        environment["INTEGRATION_PINS"] = "1"
    log = os.path.join(options.work, f"integration_{mode}_{corner}.log")
    with open(log, "w") as log_file:
        result = subprocess.run(shlex.split(options.tool) + [SCRIPT], env=environment, stdout=log_file,
                                stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    if result.returncode != 0 or not os.path.exists(table):
        raise RuntimeError(f"the layout tool exited {result.returncode} in {mode} at {corner}, see {log}")


def read_tables(paths):
    die = None
    vertices = []
    pins = []
    supplies = []
    clocks = {}
    for path in paths:
        with open(path) as table:
            for number, line in enumerate(table, 1):
                fields = line.rstrip("\n").split("\t")
                try:
                    if fields[0] == "die":
                        die = tuple(float(value) for value in fields[1:5])
                    elif fields[0] == "vertex":
                        vertices.append((float(fields[1]), float(fields[2])))
                    elif fields[0] == "supply":
                        supplies.append((fields[1], fields[2]) + tuple(float(value) for value in fields[3:7]))
                    elif fields[0] == "pin":
                        pins.append((fields[1], fields[2], fields[3], float(fields[4]), float(fields[5])))
                    elif fields[0] == "clock":
                        clock, mode, corner = fields[1:4]
                        values = [float(value) for value in fields[4:13]]
                        if len(values) != 9:
                            raise ValueError(line)
                        clocks[(clock, mode, corner)] = values
                    else:
                        raise ValueError(fields[0])
                except (ValueError, IndexError):
                    raise RuntimeError(f"{path}:{number}: unreadable row {line.strip()!r}")
    return die, vertices, pins, supplies, clocks


# Edges of the L, each with the coordinate that runs along it
def edge_of(die, x, y):
    width, height, corner_x, corner_y = die
    near = lambda a, b: abs(a - b) < EDGE_TOLERANCE_UM
    if near(x, 0):
        return "west", y
    if near(y, 0):
        return "south", x
    if near(x, width) and y < corner_y:
        return "east", y
    if near(y, height) and x < corner_x:
        return "north", x
    if near(x, corner_x) and y > corner_y:
        return "notch, west edge", y
    if near(y, corner_y) and x > corner_x:
        return "notch, south edge", x
    raise RuntimeError(f"a pin at {x}, {y} lies on no edge of the L")


def table_lines(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, text(header), rule] + [text(row) for row in rows] + [rule]


def pin_rows(die, pins):
    groups = collections.defaultdict(list)
    for name, direction, layer, x, y in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        edge, position = edge_of(die, x, y)
        groups[(edge, base, layer, direction)].append((bit, position))
    rows = []
    for (edge, base, layer, direction), members in groups.items():
        members.sort(key=lambda member: member[0] if member[0] is not None else 0)
        if members[0][0] is None:
            rows.append((edge, f"``{base}``", direction.lower(), layer, f"{members[0][1]:.3f}", ""))
            continue
        bits = [bit for bit, _ in members]
        if bits != list(range(bits[0], bits[-1] + 1)):
            raise RuntimeError(f"{base} has bits {bits} on the {edge}, not one range")
        first, last = members[0][1], members[-1][1]
        pitch = abs(last - first) / (len(members) - 1) if len(members) > 1 else 0.0
        rows.append((edge, f"``{base}[{bits[-1]}:{bits[0]}]``", direction.lower(), layer,
                     f"{first:.3f} to {last:.3f}", f"{pitch:.3f}"))
    order = ["west", "south", "east", "north", "notch, west edge", "notch, south edge"]
    rows.sort(key=lambda row: (order.index(row[0]), float(row[4].split()[0])))
    return rows


def supply_rows(supplies):
    rows = []
    for net in sorted({supply[0] for supply in supplies}, key=lambda net: (net != "VDD", net)):
        straps = sorted(supply[1:] for supply in supplies if supply[0] == net)
        layers = {strap[0] for strap in straps}
        widths = {round(strap[3] - strap[1], 3) for strap in straps}
        if len(layers) != 1 or len(widths) != 1:
            raise RuntimeError(f"{net} pins on layers {layers} with widths {widths}")
        centres = sorted((strap[1] + strap[3]) / 2 for strap in straps)
        steps = collections.Counter(round(b - a, 3) for a, b in zip(centres, centres[1:]))
        extents = collections.Counter((strap[2], strap[4]) for strap in straps)
        extent_text = ", ".join(f"{low:.3f} to {high:.3f} ({count})" for (low, high), count in sorted(extents.items()))
        rows.append((net, layers.pop(), len(straps), f"{widths.pop():.3f}", f"{steps.most_common(1)[0][0]:.3f}",
                     f"{centres[0]:.3f} to {centres[-1]:.3f}", extent_text))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="routed database (.odb)")
    parser.add_argument("--spef", required=True, help="parasitics of that database, {corner} standing for SS, TT or FF")
    parser.add_argument("--run", required=True, help="the run that made the database, named in the tables")
    parser.add_argument("--layout-name", required=True, help="the layout, named in the tables (release 1.5)")
    parser.add_argument("--tool", default=os.environ.get("LAYOUT"), help="command that runs a layout Tcl script")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="folder for pins.rst and clocks.rst")
    options = parser.parse_args()

    try:
        if not options.run.strip():
            raise RuntimeError("no run named")
        if not options.layout_name.strip():
            raise RuntimeError("no layout named")
        if not options.tool or not options.platform:
            raise RuntimeError("no layout command or platform given")
        spefs = [options.spef.format(corner=corner) for corner in CORNERS]
        for path in [options.layout] + spefs:
            if not os.path.exists(path):
                raise RuntimeError(f"{path} not found")
        for path in spefs:
            if os.path.getmtime(path) < os.path.getmtime(options.layout):
                raise RuntimeError(f"{path} is older than {options.layout}, so it may describe another layout")

        os.makedirs(options.work, exist_ok=True)
        paths = []
        for mode in MODES:
            for corner in CORNERS:
                path = os.path.join(options.work, f"integration_{mode}_{corner}.tsv")
                if os.path.exists(path):
                    os.remove(path)
                measure(options, mode, corner, path)
                paths.append(path)
        die, vertices, pins, supplies, clocks = read_tables(paths)
        if die is None or len(vertices) != 6 or not pins or not supplies:
            raise RuntimeError("the layout tool wrote no L outline, no pins or no supply pins")
        missing = [key for key in ((c, m, k) for c in CLOCKS for m in MODES for k in CORNERS) if key not in clocks]
        if missing:
            raise RuntimeError(f"no insertion delay for {missing[0]}")
        width, height, corner_x, corner_y = die
        outline = [(0.0, 0.0), (0.0, height), (corner_x, height), (corner_x, corner_y), (width, corner_y), (width, 0.0)]
        if sorted(vertices) != sorted(outline):
            raise RuntimeError(f"the outline {vertices} is not an L notched at its north-east corner")
        rows = pin_rows(die, pins)
        strap_rows = supply_rows(supplies)
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL {error}")
        return 1

    # The header names the layout and the run, never a build path, which differs from clone to clone
    source = (f"Generated by flow/integration_tables.py from the routed layout of {options.layout_name}, "
              f"with the parasitics that run {options.run} extracted from it. Do not edit.")
    os.makedirs(options.out, exist_ok=True)

    # Outline
    lines = [f".. {source}", ""]
    lines += table_lines(("Vertex", "x (um)", "y (um)"),
                         [(name, f"{x:.3f}", f"{y:.3f}") for name, (x, y) in zip(VERTICES, outline)])
    with open(os.path.join(options.out, "outline.rst"), "w") as out:
        out.write("\n".join(lines) + "\n")

    # Supply pins
    lines = [f".. {source}", ""]
    lines += table_lines(("Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "Centres, x (um)", "Extent, y (um)"),
                         strap_rows)
    with open(os.path.join(options.out, "supplies.rst"), "w") as out:
        out.write("\n".join(lines) + "\n")

    # Pins by edge
    lines = [f".. {source}", ""]
    lines += table_lines(("Edge", "Ports", "Dir", "Layer", "Position (um)", "Pitch (um)"), rows)
    with open(os.path.join(options.out, "pins.rst"), "w") as out:
        out.write("\n".join(lines) + "\n")

    # Insertion delay by clock and corner
    # The tree is the same in every mode, so modes that agree share a row.
    clock_rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            merged = collections.OrderedDict()
            for mode in MODES:
                root, sinks, low, mean, high, ports, _, port_mean, _ = clocks[(clock, mode, corner)]
                figures = (f"{root:.1f}", f"{int(sinks):,}", f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}",
                           f"{int(ports):,}", f"{port_mean:.1f}")
                merged.setdefault(figures, []).append(mode)
            for figures, modes in merged.items():
                clock_rows.append((f"``{clock}``", corner, ", ".join(modes)) + figures)
    lines = [f".. {source}", ""]
    lines += table_lines(("Clock", "Corner", "Modes", "Driver (ps)", "Sinks", "Earliest (ps)", "Mean (ps)",
                          "Latest (ps)", "Port regs", "Port mean (ps)"), clock_rows)
    with open(os.path.join(options.out, "clocks.rst"), "w") as out:
        out.write("\n".join(lines) + "\n")

    print(f"integration tables: {len(pins)} pins in {len(rows)} rows, {len(clock_rows)} clock rows, in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
