#!/usr/bin/env python3
"""Distance of every placed standard cell to its nearest complete spare-cell group; exits 1 on a miss."""

import argparse
import re
import collections
import os
import sys

import layout_text
import spare_cells

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
LISTED = 5
TIE_MASTERS = ("TIELO", "TIEHI")


def read_layout(path, sizes, pins, mix):
    """Spare groups and the measured cells of a DEF, with the faults that reading found."""
    unit = None
    die = []
    groups = {}
    cells = []
    faults = []
    unplaced = []
    unsized = collections.Counter()
    skipped = collections.Counter()
    spares = {}
    pin_nets = {}
    for keyword, text in spare_cells.def_records(path, ["COMPONENTS", "NETS"]):
        if keyword == "UNITS":
            unit = float(text.split()[3])
            continue
        if keyword == "DIEAREA":
            die = text
            continue

        # Nets of the spares' pins
        if keyword == "NETS":
            if spare_cells.PREFIX in text:
                net = text.split()[1].replace("\\", "")
                for inst, pin in spare_cells.CONNECTION.findall(text):
                    if inst in spares:
                        pin_nets[(inst, pin)] = net
            continue

        name, master, status, x, y, orient = spare_cells.component(text)
        is_spare = name.startswith(spare_cells.PREFIX)
        if not is_spare:
            if master.startswith(layout_text.PHYSICAL_PREFIXES):
                skipped["fill and taps"] += 1
                continue
            if master.startswith("fakeram"):
                skipped["macros"] += 1
                continue
        if status is None:
            unplaced.append(name)
            continue
        if master not in sizes:
            unsized[master] += 1
            continue
        width, height = spare_cells.oriented_size(sizes[master], orient)
        box = (x / unit, y / unit, x / unit + width, y / unit + height)
        if not is_spare:
            cells.append((name, master, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
            continue

        # Spares: name, master and placement status
        try:
            spare = spare_cells.parse_name(name, mix)
        except ValueError as error:
            faults.append(str(error))
            continue
        wanted = mix[spare.role].master
        if master != wanted:
            faults.append(f"{name}: {master}, not the mix's {wanted} for {spare.role}")
        if status != "FIXED":
            faults.append(f"{name}: {status}, not FIXED")
        group = groups.setdefault(spare.group, {"cells": [], "roles": collections.Counter(),
                                                "free": collections.Counter(), "taken": []})
        group["cells"].append((name, box))
        group["roles"][spare.role] += 1
        spares[name] = (spare, master)

    if unit is None or not die:
        raise ValueError(f"{path}: no UNITS or DIEAREA before COMPONENTS")

    # Free and taken spares
    # A spare is taken once any of its input pins is on a net other than its group's tie net. Only
    # free spares, every input on a tie net, make a group complete.
    tied = {pin_nets[(name, pin)] for name, (spare, master) in spares.items()
            for pin, direction in pins.get(master, {}).items()
            if master.startswith(TIE_MASTERS) and direction == "OUTPUT" and (name, pin) in pin_nets}
    untied = set()
    for name, (spare, master) in sorted(spares.items()):
        inputs = [pin for pin, direction in pins.get(master, {}).items() if direction == "INPUT"]
        nets = [pin_nets.get((name, pin)) for pin in inputs]
        for pin, net in zip(inputs, nets):
            if net is None:
                faults.append(f"{name}: input {pin} open")
        group = groups[spare.group]
        if spare_cells.is_taken(spare.group, nets):
            group["taken"].append(name)
            continue
        if inputs and spare_cells.tie_net(spare.group) not in tied:
            untied.add(spare.group)
        group["free"][spare.role] += 1
    for group in sorted(untied, key=spare_cells.group_number):
        faults.append(f"{spare_cells.tie_net(group)}: no spare tie cell drives it, so the free spares of {group} "
                      f"are not tied")
    for name in unplaced[:LISTED]:
        faults.append(f"{name}: not placed")
    if len(unplaced) > LISTED:
        faults.append(f"{len(unplaced) - LISTED} more cells not placed")
    for master, count in sorted(unsized.items()):
        faults.append(f"no LEF size for {master} ({count} cells)")
    return spare_cells.die_points(die, unit), groups, cells, faults, skipped


def histogram(reaches, limit):
    step = limit / 5
    edges = [step * index for index in range(6)]
    counts = [0] * 6
    for reach in reaches:
        counts[min(int(reach // step), 5)] += 1
    labels = [f"{low:g}-{high:g}" for low, high in zip(edges, edges[1:])] + [f"over {limit:g}"]
    widths = [max(len(label), len(f"{count:,}")) for label, count in zip(labels, counts)]
    print("reach_um  " + "  ".join(label.rjust(width) for label, width in zip(labels, widths)))
    print("cells     " + "  ".join(f"{count:,}".rjust(width) for count, width in zip(counts, widths)))


def open_item(path):
    """(cells, um) of the pending list's spare_reach row, or None without one."""
    found = None
    with open(path) as listing:
        for line in listing:
            if not line.startswith("spare_reach "):
                continue
            match = re.match(r"spare_reach ([\d,]+) of [\d,]+ placed cells lie [\d.]+ to ([\d.]+) um ", line)
            if not match or found is not None:
                raise ValueError(f"{path}: the spare_reach row is not 'N of M placed cells lie A to B um ...', or is twice")
            found = (int(match.group(1).replace(",", "")), float(match.group(2)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--mix", default=os.path.join(ROOT, "flow", "spare_mix.tsv"))
    parser.add_argument("--limit", type=float, default=25.0, help="reach in um, Manhattan")
    parser.add_argument("--remove-group", metavar="gNN", help="drop this group before measuring")
    parser.add_argument("--pending", help="open items; a spare_reach row there bounds the cells out of reach")
    options = parser.parse_args()

    try:
        mix = spare_cells.read_mix(options.mix)
        lefs = layout_text.platform_lefs(options.platform or "")
        sizes = layout_text.read_lef_sizes(lefs)
        pins = spare_cells.read_lef_pins(lefs)
        die, groups, cells, faults, skipped = read_layout(options.def_path, sizes, pins, mix)
        corner = spare_cells.inner_corner(die)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("spare reach: FAIL, the layout could not be read")
        return 1

    # Mix
    required = {role: row for role, row in mix.items() if row.every == 1}
    occasional = {role: row for role, row in mix.items() if row.every > 1}
    print(f"mix: {len(required)} roles in every group ({sum(row.count for row in required.values())} cells), "
          + ", ".join(f"{role} in every {row.every}th" for role, row in occasional.items()))
    aside = [f"{kind} {count:,}" for kind, count in skipped.items()]
    aside.append(f"spares {sum(len(group['cells']) for group in groups.values()):,}")
    print(f"cells measured {len(cells):,} (set aside: {', '.join(aside)})")

    # The group that the fault test takes away
    if options.remove_group:
        found = [name for name in groups if name == options.remove_group
                 or options.remove_group.lstrip("g").isdigit()
                 and spare_cells.group_number(name) == int(options.remove_group.lstrip("g"))]
        if len(found) != 1:
            print(f"FAIL no group {options.remove_group} to remove")
            print("spare reach: FAIL, the group to remove is not in the layout")
            return 1
        print(f"group {found[0]} removed ({len(groups[found[0]]['cells'])} cells)")
        del groups[found[0]]

    # Completeness and centres
    centres = []
    incomplete = []
    short_by_taken = []
    for name in sorted(groups, key=spare_cells.group_number):
        group = groups[name]
        missing = []
        for role, row in required.items():
            if group["free"][role] >= row.count:
                continue
            taken = group["roles"][role] - group["free"][role]
            missing.append(f"{role} {group['free'][role]} of {row.count}" + (f" ({taken} taken)" if taken else ""))
        if missing and all(group["roles"][role] >= row.count for role, row in required.items()):
            short_by_taken.append(name)
        boxes = [box for _, box in group["cells"]]
        left = min(box[0] for box in boxes)
        bottom = min(box[1] for box in boxes)
        right = max(box[2] for box in boxes)
        top = max(box[3] for box in boxes)
        group["centre"] = ((left + right) / 2, (bottom + top) / 2)
        group["area"] = spare_cells.area_of(group["centre"], corner)
        if missing:
            incomplete.append(name)
            print(f"incomplete {name} at ({group['centre'][0]:.2f}, {group['centre'][1]:.2f}): "
                  f"{', '.join(missing)}")
        else:
            centres.append((name, group["centre"][0], group["centre"][1]))
    for role in occasional:
        holding = sum(1 for group in groups.values() if group["free"][role])
        print(f"groups holding {role}: {holding} of {len(groups)}")
    taken = sorted(name for group in groups.values() for name in group["taken"])
    print(f"taken spares {len(taken)}" + (f": {', '.join(taken[:LISTED])}" if taken else "")
          + (f" and {len(taken) - LISTED} more" if len(taken) > LISTED else ""))
    print(f"groups incomplete through taken spares {len(short_by_taken)}"
          + (f": {', '.join(short_by_taken)}" if short_by_taken else ""))
    if not groups:
        faults.append("no spare groups (no spare_gNN_ instances)")
    elif not centres:
        faults.append(f"none of the {len(groups)} groups is complete")
    if not cells:
        faults.append("no standard cells to measure")

    # Reach of every cell, and which cells a group alone reaches
    limit = options.limit
    reach = []
    alone = collections.Counter()
    by_area = collections.defaultdict(list)
    for cell_index, (name, master, x, y) in enumerate(cells):
        best = second = float("inf")
        nearest = None
        for group, group_x, group_y in centres:
            distance = abs(x - group_x) + abs(y - group_y)
            if distance < second:
                if distance < best:
                    best, second, nearest = distance, best, group
                else:
                    second = distance
        reach.append(best)
        if best <= limit < second:
            alone[nearest] += 1
        by_area[spare_cells.area_of((x, y), corner)].append(cell_index)

    def worst_line(indices):
        if not indices or not centres:
            return "-"
        index = max(indices, key=lambda cell_index: reach[cell_index])
        name, master, x, y = cells[index]
        return f"{reach[index]:.2f} um, {name} ({master}) at ({x:.2f}, {y:.2f})"

    # Tables by part of the L and whole
    print(f"{'area':16} {'groups':>6} {'complete':>8} {'incomplete':>10} {'cells':>8} {'over':>6}  worst reach")
    areas = [area for area in spare_cells.AREAS if by_area[area]
             or any(group["area"] == area for group in groups.values())]
    for area in areas + ["whole"]:
        indices = list(range(len(cells))) if area == "whole" else by_area[area]
        members = [name for name, group in groups.items() if area in ("whole", group["area"])]
        broken = [name for name in members if name in incomplete]
        over = sum(1 for index in indices if reach[index] > limit)
        print(f"{area:16} {len(members):>6} {len(members) - len(broken):>8} {len(broken):>10} "
              f"{len(indices):>8,} {over:>6,}  {worst_line(indices)}")
    if centres and cells:
        histogram(reach, limit)
    if alone:
        group, count = alone.most_common(1)[0]
        print(f"most needed group {group}: {count:,} cells have no other complete group within {limit:g} um")

    # Cells out of reach
    other_faults = len(faults)
    over = sorted((index for index in range(len(cells)) if reach[index] > limit), key=lambda index: -reach[index])
    if centres:
        for index in over[:LISTED]:
            name, master, x, y = cells[index]
            faults.append(f"{name} ({master}) at ({x:.2f}, {y:.2f}) is {reach[index]:.2f} um from the nearest "
                          f"complete group, over {limit:g} um")
        if len(over) > LISTED:
            faults.append(f"{len(over) - LISTED:,} more cells over {limit:g} um")

    # Open item
    # A spare_reach row of the pending list names how many cells may lie out of reach and how far. The
    # layout passes as open only within both figures and with no other fault.
    if options.pending and over and not other_faults and centres:
        try:
            allowed = open_item(options.pending)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            print("spare reach: FAIL, the open item could not be read")
            return 1
        if allowed is not None:
            count, distance = allowed
            worst_reach = reach[over[0]]
            if len(over) <= count and worst_reach <= distance + 0.005:
                print(f"spare reach: OPEN, {len(over):,} of {len(cells):,} cells over {limit:g} um, worst "
                      f"{worst_reach:.2f} um, within the {count:,} cells and {distance:g} um that "
                      f"{options.pending} lists")
                return 0
            print(f"FAIL {len(over):,} cells out of reach at worst {worst_reach:.2f} um, where {options.pending} "
                  f"lists {count:,} at {distance:g} um")

    for fault in faults:
        print(f"FAIL {fault}")
    worst = f"worst {max(reach):.2f} um" if reach and centres else "no reach measured"
    if faults:
        print(f"spare reach: FAIL, {len(over):,} of {len(cells):,} cells over {limit:g} um of {len(centres)} complete "
              f"groups, {worst}, {len(faults)} faults")
        return 1
    print(f"spare reach: PASS, {len(cells):,} cells within {limit:g} um of {len(centres)} complete groups, {worst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
