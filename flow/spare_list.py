#!/usr/bin/env python3
"""Spare-cell list and IDCODE version ties of a layout, as a TSV and as tables for the integration notes."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import layout_text  # noqa: E402
import spare_cells  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
VERSION_TIE = re.compile(r"^u_tap\.u_version\.u_bit(\d)_(high|low)$")
VERSION_BITS = 4
COLUMNS = ("kind", "instance", "cell", "function", "group", "region", "area", "bit", "connection", "use", "x_um", "y_um")


def read_points(path):
    """Group number -> (region, x, y) from the placement's table of group points."""
    points = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if not fields or line.startswith("#") or fields[0] == "group":
                continue
            if len(fields) != 4 or not re.fullmatch(r"g\d+", fields[0]):
                raise ValueError(f"{path} line {number}: not a row of group, region, x and y")
            try:
                points[spare_cells.group_number(fields[0])] = (fields[1], float(fields[2]), float(fields[3]))
            except ValueError:
                raise ValueError(f"{path} line {number}: x or y is not a number") from None
    if not points:
        raise ValueError(f"{path}: no group points")
    return points


def read_uses(path):
    """Instance -> use from the ECO's table of the spares that it takes."""
    uses = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or line.startswith("instance\t") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[1]:
                raise ValueError(f"{path} line {number}: not a row of instance and use")
            uses[fields[0]] = fields[1]
    return uses


def read_layout(path, mix, pins):
    unit = None
    die = None
    spares = []
    ties = {}
    faults = []
    tie_pins = collections.defaultdict(int)
    pin_nets = {}
    for keyword, text in spare_cells.def_records(path, ["COMPONENTS", "NETS"]):
        if keyword == "UNITS":
            unit = float(text.split()[3])
        elif keyword == "DIEAREA":
            die = text
        elif keyword == "COMPONENTS":
            name, master, status, x, y, orient = spare_cells.component(text)
            location = (x / unit, y / unit) if status else None
            match = VERSION_TIE.match(name)
            if match:
                ties[name] = {"cell": master, "bit": int(match.group(1)), "side": match.group(2),
                              "location": location, "connected": False}
            elif name.startswith(spare_cells.PREFIX):
                try:
                    spare = spare_cells.parse_name(name, mix)
                except ValueError as error:
                    faults.append(str(error))
                    continue
                if location is None:
                    faults.append(f"{name}: not placed")
                    continue
                spares.append((spare, master, location))

        # Nets of the spares' pins, for the taken-spare rule
        elif keyword == "NETS" and spare_cells.PREFIX in text and pins is not None:
            net = text.split()[1].replace("\\", "")
            for inst, pin in spare_cells.CONNECTION.findall(text):
                if inst.startswith(spare_cells.PREFIX):
                    pin_nets[(inst, pin)] = net

        # A tie is connected when its output shares a net with another pin
        if keyword == "NETS" and "u_version" in text:
            connections = [(inst.replace("\\", ""), pin) for inst, pin in spare_cells.CONNECTION.findall(text)]
            for inst, pin in connections:
                if VERSION_TIE.match(inst) and len(connections) > 1:
                    tie_pins[inst] += 1
    if unit is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA before COMPONENTS")
    for name in tie_pins:
        if name in ties:
            ties[name]["connected"] = True

    # Taken spares: any input pin on a net other than the group's tie net
    taken = set()
    if pins is not None:
        for spare, master, _ in spares:
            nets = [pin_nets.get((spare.name, pin)) for pin, direction in pins.get(master, {}).items()
                    if direction == "INPUT"]
            if spare_cells.is_taken(spare.group, nets):
                taken.add(spare.name)
    return spare_cells.die_points(die, unit), spares, ties, faults, taken


def table_lines(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, text(header), rule] + [text(row) for row in rows] + [rule]


def captioned(caption, header, rows):
    return [f".. table:: {caption}", ""] + ["   " + line for line in table_lines(header, rows)] + [""]


def fail(faults, options):
    """Reports the faults and removes an older list, so that none stands for this layout."""
    for fault in faults:
        print(f"FAIL {fault}")
    for path in (options.tsv, options.rst):
        if os.path.exists(path):
            os.remove(path)
    print(f"spare list: FAIL, {len(faults)} faults, nothing written")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--mix", default=os.path.join(ROOT, "flow", "spare_mix.tsv"))
    parser.add_argument("--points", help="TSV of group, region, x and y (um) from the spare placement")
    parser.add_argument("--tsv", required=True, help="list to write, one row a cell")
    parser.add_argument("--rst", required=True, help="tables to write for the integration notes")
    parser.add_argument("--uses", help="TSV of instance and use of each spare that a change takes")
    parser.add_argument("--platform", help="the kit, whose LEF pin directions tell a taken spare from a free one")
    options = parser.parse_args()

    try:
        mix = spare_cells.read_mix(options.mix)
        points = read_points(options.points) if options.points else None
        pins = spare_cells.read_lef_pins(layout_text.platform_lefs(options.platform)) if options.platform else None
        uses = read_uses(options.uses) if options.uses else {}
        die, spares, ties, faults, taken = read_layout(options.def_path, mix, pins)
        corner = spare_cells.inner_corner(die)
    except (OSError, ValueError) as error:
        return fail([str(error)], options)

    # Groups: location, region from the points, part of the L
    groups = collections.defaultdict(list)
    for spare, master, location in spares:
        groups[spare.group].append((spare, master, location))
    if not spares:
        faults.append("no spare cells (no spare_gNN_ instances)")
    summary = {}
    for group in sorted(groups, key=spare_cells.group_number):
        members = groups[group]
        xs = [location[0] for _, _, location in members]
        ys = [location[1] for _, _, location in members]
        centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        region = "unknown"
        if points is not None:
            point = points.get(spare_cells.group_number(group))
            if point is None:
                faults.append(f"{group}: no point in {options.points}")
            else:
                region = point[0]
        roles = collections.Counter(spare.role for spare, _, _ in members)
        summary[group] = {"centre": centre, "region": region, "area": spare_cells.area_of(centre, corner),
                          "cells": len(members), "roles": roles}
    if points is None:
        print("no --points given, so every group's region is unknown")
    else:
        unused = sorted(set(points) - {spare_cells.group_number(group) for group in groups})
        if unused:
            print(f"{len(unused)} points hold no group: {' '.join(f'g{number:02d}' for number in unused[:10])}")

    # Version ties: one of each pair connected
    version = 0
    for bit in range(VERSION_BITS):
        pair = {side: ties.get(f"u_tap.u_version.u_bit{bit}_{side}") for side in ("high", "low")}
        for side, tie in pair.items():
            if tie is None:
                faults.append(f"u_tap.u_version.u_bit{bit}_{side}: not in the layout")
            elif tie["location"] is None:
                faults.append(f"u_tap.u_version.u_bit{bit}_{side}: not placed")
        if None in pair.values():
            continue
        connected = [side for side, tie in pair.items() if tie["connected"]]
        if len(connected) != 1:
            faults.append(f"version bit {bit}: {'both ties' if connected else 'neither tie'} connected")
        elif connected == ["high"]:
            version |= 1 << bit

    # Taken spares and their uses must agree
    names = {spare.name for spare, _, _ in spares}
    for name in sorted(set(uses) - names):
        faults.append(f"{name}: has a use but is no spare of the layout")
    if pins is None:
        if uses:
            faults.append("--uses needs --platform, to find the taken spares")
    else:
        for name in sorted(taken - set(uses)):
            faults.append(f"{name}: taken in the layout, with no use")
        for name in sorted((set(uses) & names) - taken):
            faults.append(f"{name}: has a use, but all its inputs are on its group's tie net")

    if faults:
        return fail(faults, options)

    # Machine list
    rows = []
    for group in sorted(groups, key=spare_cells.group_number):
        for spare, master, (x, y) in sorted(groups[group], key=lambda member: member[0].name):
            rows.append(("spare", spare.name, master, spare.role, group, summary[group]["region"],
                         summary[group]["area"], "-", "-", uses.get(spare.name, "free"), f"{x:.3f}", f"{y:.3f}"))
    for name, tie in sorted(ties.items(), key=lambda item: (item[1]["bit"], item[1]["side"])):
        rows.append(("version", name, tie["cell"], f"version tie {tie['side']}", "-", "-",
                     spare_cells.area_of(tie["location"], corner), str(tie["bit"]),
                     "connected" if tie["connected"] else "open", "-",
                     f"{tie['location'][0]:.3f}", f"{tie['location'][1]:.3f}"))
    source = f"Generated by flow/spare_list.py from {options.def_path}"
    with open(options.tsv, "w") as out:
        out.write(f"# {source}\n")
        out.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")

    # Tables for the integration notes
    by_role = collections.Counter(spare.role for spare, _, _ in spares)
    masters = {spare.role: master for spare, master, _ in spares}
    lines = [f".. {source}. Do not edit.", ""]
    lines += captioned("Spare cells by function",
                       ["Function", "Cell", "Per group", "Groups", "Cells"],
                       [[role, f"``{masters[role]}``",
                         f"{mix[role].count}" if mix[role].every == 1 else f"{mix[role].count} in every {mix[role].every}th",
                         sum(1 for group in summary.values() if group["roles"][role]), f"{by_role[role]:,}"]
                        for role in mix if by_role[role]]
                       + [["all", "", "", len(summary), f"{len(spares):,}"]])
    places = sorted({(group["area"], group["region"]) for group in summary.values()})
    lines += captioned("Spare groups by part of the L and placement region",
                       ["Part of the L", "Region", "Groups", "Cells", "Flops"],
                       [[area, region,
                         sum(1 for group in summary.values() if (group["area"], group["region"]) == (area, region)),
                         f"{sum(group['cells'] for group in summary.values() if (group['area'], group['region']) == (area, region)):,}",
                         sum(group["roles"]["flop"] for group in summary.values()
                             if (group["area"], group["region"]) == (area, region))]
                        for area, region in places])
    lines += captioned("Spare groups",
                       ["Group", "Region", "Part of the L", "Cells", "x (um)", "y (um)"],
                       [[group, item["region"], item["area"], item["cells"], f"{item['centre'][0]:.1f}",
                         f"{item['centre'][1]:.1f}"] for group, item in summary.items()])
    lines += captioned(f"IDCODE version ties (version {version})",
                       ["Instance", "Cell", "Version bit", "IDCODE bit", "State", "x (um)", "y (um)"],
                       [[f"``{name}``", f"``{tie['cell']}``", tie["bit"], 28 + tie["bit"],
                         "connected" if tie["connected"] else "open",
                         f"{tie['location'][0]:.3f}", f"{tie['location'][1]:.3f}"]
                        for name, tie in sorted(ties.items(), key=lambda item: (item[1]["bit"], item[1]["side"]))])
    if uses:
        lines += captioned("Spares taken",
                           ["Instance", "Cell", "Group", "Use", "x (um)", "y (um)"],
                           [[f"``{spare.name}``", f"``{master}``", spare.group, uses[spare.name], f"{x:.3f}", f"{y:.3f}"]
                            for spare, master, (x, y) in sorted(spares, key=lambda member: member[0].name)
                            if spare.name in uses])
    with open(options.rst, "w") as out:
        out.write("\n".join(lines).rstrip() + "\n")

    # Counts
    print(f"spares {len(spares):,} in {len(summary)} groups")
    print("by function " + " ".join(f"{role} {by_role[role]}" for role in mix if by_role[role]))
    regions = collections.Counter(group["region"] for group in summary.values())
    areas = collections.Counter(group["area"] for group in summary.values())
    print("groups by region " + " ".join(f"{region} {count}" for region, count in sorted(regions.items())))
    print("groups by part of the L " + ", ".join(f"{area} {count}" for area, count in sorted(areas.items())))
    print(f"version ties {len(ties)}, version {version}")
    if pins is not None:
        print(f"spares taken {len(taken)}, with a use {len(uses)}")
    print(f"spare list: {len(rows):,} rows written to {options.tsv}, tables to {options.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
