#!/usr/bin/env python3
"""LEF abstract of the L-shaped block: the layout tool's pins with obstructions drawn from the outline."""

import argparse
import re
import sys


def read_outline(def_path):
    """Die outline in DEF units and the units per micron, from the DEF's header."""
    units = None
    with open(def_path) as lines:
        for line in lines:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.lstrip().startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
            if line.startswith("COMPONENTS"):
                sys.exit(f"handoff_lef: {def_path} has no DIEAREA before its components")
        else:
            sys.exit(f"handoff_lef: {def_path} has no DIEAREA")
    if units is None:
        sys.exit(f"handoff_lef: {def_path} gives no units")
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 != x2 and y1 != y2:
            sys.exit("handoff_lef: the outline is not rectilinear")
    return points, units


def routing_layers(tech_path):
    layers = []
    name = None
    with open(tech_path) as lines:
        for line in lines:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                name = words[1]
            elif words[:2] == ["TYPE", "ROUTING"] and name:
                layers.append(name)
            elif words[:1] == ["END"]:
                name = None
    return layers


def read_pins(abstract_path):
    """The abstract's PIN blocks as text, and each pin's name, use and rectangles by layer."""
    with open(abstract_path) as source:
        text = source.read()
    blocks = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M)
    if not blocks:
        sys.exit(f"handoff_lef: {abstract_path} has no pins")
    pins = []
    for name, body in blocks:
        use = re.search(r"USE (\w+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(word) for word in words[1:5])))
        pins.append({"name": name, "use": use.group(1) if use else "SIGNAL", "shapes": shapes,
                     "text": f"  PIN {name}\n{body}  END {name}\n"})
    return pins


def edge_of(rect, points, units):
    """The outline edge that one side of the rectangle lies on, as two points in microns, or None."""
    x1, y1, x2, y2 = (round(value * units) for value in rect)
    for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
        if ax == bx and x1 <= ax <= x2 and (x1 == ax or x2 == ax) and min(ay, by) <= y1 and y2 <= max(ay, by):
            return (ax, ay), (bx, by)
        if ay == by and y1 <= ay <= y2 and (y1 == ay or y2 == ay) and min(ax, bx) <= x1 and x2 <= max(ax, bx):
            return (ax, ay), (bx, by)
    return None


def microns(value, units):
    return f"{value / units:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="the layout tool's abstract of the block")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF, for its outline")
    parser.add_argument("--tech", required=True, help="the technology LEF, for the order of the routing layers")
    parser.add_argument("--macro", default="rlm")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    points, units = read_outline(options.def_path)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    if min(xs) != 0 or min(ys) != 0:
        sys.exit("handoff_lef: the outline does not start at the origin")
    layers = routing_layers(options.tech)
    pins = read_pins(options.abstract)

    # Every pin sits on an edge of the outline
    faults = []
    sides = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, rect in pin["shapes"]:
            edge = edge_of(rect, points, units)
            if edge is None:
                faults.append(f"{pin['name']} on {layer} at {rect} is not on the outline")
                continue
            (ax, ay), (bx, by) = edge
            if ax == bx:
                side = "west" if ax == min(xs) else "east" if ax == max(xs) else "notch west"
            else:
                side = "south" if ay == min(ys) else "north" if ay == max(ys) else "notch south"
            sides.setdefault(f"{side} {layer}", set()).add(pin["name"])
    if faults:
        print("\n".join(f"handoff_lef: {fault}" for fault in faults[:20]))
        sys.exit(f"handoff_lef: {len(faults)} pin shapes off the outline")

    # Obstructions
    # Every routing layer under the supply pins is the block's, over the L alone. The OVERLAP
    # polygon gives the same outline for placement, so that the channel estimator fits the notch.
    supply_layers = {layer for pin in pins if pin["use"] in ("POWER", "GROUND") for layer, _ in pin["shapes"]}
    if not supply_layers or not supply_layers <= set(layers):
        sys.exit(f"handoff_lef: supply pins on {sorted(supply_layers)}, not on routing layers")
    top = max(layers.index(layer) for layer in supply_layers)
    blocked = layers[:top]
    polygon = " ".join(f"{microns(x, units)} {microns(y, units)}" for x, y in points)

    with open(options.out, "w") as out:
        out.write(f"# Abstract of {options.macro} for the hand-off, generated by flow/handoff_lef.py from the\n")
        out.write("# routed layout. The OVERLAP obstruction needs an OVERLAP layer in the technology LEF.\n")
        out.write('VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\n\n')
        out.write(f"MACRO {options.macro}\n  CLASS BLOCK ;\n  FOREIGN {options.macro} 0 0 ;\n  ORIGIN 0 0 ;\n")
        out.write(f"  SIZE {microns(max(xs), units)} BY {microns(max(ys), units)} ;\n  SYMMETRY X Y ;\n")
        for pin in pins:
            out.write(pin["text"])
        out.write("  OBS\n")
        for layer in ["OVERLAP"] + blocked:
            out.write(f"    LAYER {layer} ;\n      POLYGON {polygon} ;\n")
        out.write(f"  END\nEND {options.macro}\n\nEND LIBRARY\n")

    print(f"handoff_lef: {options.out}: {len(pins)} pins, outline of {len(points)} vertices, "
          f"obstructions on OVERLAP and {blocked[0]} to {blocked[-1]}")
    for side in sorted(sides):
        print(f"handoff_lef: {len(sides[side]):4d} pins on the {side} edge")


if __name__ == "__main__":
    main()
