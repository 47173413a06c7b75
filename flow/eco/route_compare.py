#!/usr/bin/env python3
"""Compares an ECO layout with its start layout, both as DEF: cells, connections and wires."""

import argparse
import sys

ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
FILL = ("FILLER",)


def statements(def_file, section):
    """Yields the statements of one section of a DEF, each joined onto one line."""
    inside = False
    statement = []
    for line in def_file:
        text = line.strip()
        if not inside:
            if text.startswith(section + " "):
                inside = True
            continue
        if text == "END " + section:
            return
        statement.append(text)
        if text.endswith(";"):
            yield " ".join(statement)
            statement = []
    raise ValueError(f"no section {section}")


def read_cells(words):
    """Name, master, place and orientation of a component statement."""
    name, master = words[1], words[2]
    place = None
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            index = words.index(status)
            place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
    return name, master, place


def read_net(statement):
    """Name, connections and wire segments of a net statement."""
    parts = statement.rstrip(";").split(" + ")
    head = parts[0].split()
    name = head[1]
    words = head[2:]
    pins = set()
    for index, word in enumerate(words):
        if word == "(":
            pins.add((words[index + 1], words[index + 2]))
    segments = []
    for part in parts[1:]:
        kind = part.split(maxsplit=1)
        if kind and kind[0] in ROUTING and len(kind) > 1:
            segments += [" ".join(piece.split()) for piece in kind[1].split(" NEW ")]
    return name, frozenset(pins), tuple(sorted(segments))


def read_layout(path, with_fill=False):
    cells = {}
    nets = {}
    with open(path) as def_file:
        for statement in statements(def_file, "COMPONENTS"):
            name, master, place = read_cells(statement.split())
            if with_fill or not master.startswith(FILL):
                cells[name] = (master, place)
        for statement in statements(def_file, "NETS"):
            name, pins, segments = read_net(statement)
            nets[name] = (pins, segments)
    if not cells or not nets:
        raise ValueError(f"{path}: no components or nets")
    return cells, nets


def write_kept_spef(path, changed, output_path):
    """Copies a SPEF without the nets in changed, and returns how many it left out."""
    plain = {name.replace("\\", "") for name in changed}
    names = {}
    section = None
    skip = False
    left_out = 0
    with open(path) as spef, open(output_path, "w") as output:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                section = "nets"
                key = line.split()[1]
                skip = names.get(key, key).replace("\\", "") in plain
                left_out += skip
            elif section == "names" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            if not skip:
                output.write(line)
            if skip and line.startswith("*END"):
                skip = False
    if section != "nets":
        raise ValueError(f"{path}: no nets")
    return left_out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--layout", required=True, help="DEF of the ECO layout")
    parser.add_argument("--changed-nets", help="file that gets the nets whose pins changed or moved")
    parser.add_argument("--figures", help="file that gets the ECO's figures")
    parser.add_argument("--spef", help="parasitics of the start layout")
    parser.add_argument("--kept-spef", help="file that gets those parasitics without the changed nets")
    parser.add_argument("--metal-only", action="store_true",
                        help="fail unless every cell, fill included, is the start's, of its size and in its place")
    args = parser.parse_args()

    try:
        start_cells, start_nets = read_layout(args.start, args.metal_only)
        cells, nets = read_layout(args.layout, args.metal_only)
    except (OSError, ValueError) as error:
        print(f"eco compare: cannot compare: {error}")
        return 1

    # Cells
    added = [name for name in cells if name not in start_cells]
    removed = [name for name in start_cells if name not in cells]
    resized = [name for name in cells if name in start_cells and cells[name][0] != start_cells[name][0]]
    moved = [name for name in cells if name in start_cells and cells[name][1] != start_cells[name][1]]

    # Nets whose pins changed or moved: new or changed connections, or a pin on a cell that was
    # added, resized or moved
    touched_cells = set(added) | set(resized) | set(moved)
    changed = []
    for name, (pins, _) in nets.items():
        if name not in start_nets or pins != start_nets[name][0] \
                or any(instance in touched_cells for instance, _ in pins):
            changed.append(name)

    # Wires that differ from the start's: on nets of both layouts, on new nets and on removed ones
    rerouted = [name for name, (_, segments) in nets.items()
                if name in start_nets and segments != start_nets[name][1]]
    new_wired = [name for name, (_, segments) in nets.items() if name not in start_nets and segments]
    gone = [name for name, (_, segments) in start_nets.items() if name not in nets and segments]

    figures = {
        "cells_added": len(added),
        "cells_removed": len(removed),
        "cells_resized": len(resized),
        "cells_moved": len(moved),
        "nets_total": len(nets),
        "nets_changed": len(changed),
        "nets_rerouted": len(rerouted) + len(new_wired) + len(gone),
        "nets_rerouted_kept": len(rerouted),
        "nets_rerouted_new": len(new_wired),
        "nets_rerouted_removed": len(gone),
    }
    figures["nets_rerouted_pct"] = round(100.0 * figures["nets_rerouted"] / len(nets), 2)
    text = "".join(f"{key} {value}\n" for key, value in figures.items())
    text += "".join(f"moved {name}\n" for name in moved)
    sys.stdout.write(text)
    if args.figures:
        with open(args.figures, "w") as output:
            output.write(text)
    if args.changed_nets:
        with open(args.changed_nets, "w") as output:
            output.write("".join(f"{name}\n" for name in sorted(changed)))
    if args.spef and args.kept_spef:
        try:
            left_out = write_kept_spef(args.spef, changed, args.kept_spef)
        except (OSError, ValueError) as error:
            print(f"eco compare: cannot copy the parasitics: {error}")
            return 1
        print(f"spef_nets_left_out {left_out}")
    if args.metal_only:
        changes = [f"{key} {figures[key]}" for key in ("cells_added", "cells_removed", "cells_resized", "cells_moved")
                   if figures[key]]
        if changes:
            print(f"eco compare: FAIL a metal-only change has {', '.join(changes)}, fill included"
                  + "".join(f"; {kind} {names[0]}" for kind, names in
                            (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)) if names))
            return 1
        print(f"eco compare: metal only, {len(cells):,} cells with the fill where they stood")
    return 0


if __name__ == "__main__":
    sys.exit(main())
