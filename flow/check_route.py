#!/usr/bin/env python3
"""Fails a routed rlm on anything that signoff/pending doesn't list."""

import argparse
import collections
import re
import sys


def read_pending(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def read_connectivity(path):
    expected = {"unrouted_nets": "0", "unconnected_supply_pins": "0", "notch_wires": "0",
                "grid_VDD": "connected", "grid_VSS": "connected", "placement": "legal"}
    found = {}
    with open(path) as report:
        for line in report:
            words = line.split(maxsplit=2)
            if len(words) < 2 or words[0] not in expected:
                raise ValueError(f"{path}: unparsed line: {line.rstrip()}")
            found[words[0]] = (words[1], line.rstrip())
    problems = []
    for key, value in expected.items():
        if key not in found:
            raise ValueError(f"{path}: no {key} line")
        if found[key][0] != value:
            problems.append((f"route/{key}", found[key][1]))
    return problems


def read_timing(path):
    pattern = re.compile(r"^(\S+)\s+setup_wns_ps\s+(\S+)\s+setup_tns_ps\s+(\S+)\s+hold_wns_ps\s+(\S+)"
                         r"\s+hold_tns_ps\s+(\S+)\s*$")
    problems = []
    scenes = 0
    with open(path) as report:
        for line in report:
            if not line.strip():
                continue
            match = pattern.match(line)
            if not match:
                raise ValueError(f"{path}: unparsed line: {line.rstrip()}")
            scene = match.group(1)
            setup, hold = float(match.group(2)), float(match.group(4))
            scenes += 1
            if setup < 0:
                problems.append((f"route/slack/{scene}/setup", f"{scene} setup WNS {setup} ps"))
            if hold < 0:
                problems.append((f"route/slack/{scene}/hold", f"{scene} hold WNS {hold} ps"))
    if scenes != 8:
        raise ValueError(f"{path}: {scenes} scenes, expected 8")
    return problems


# Notch pins
# The est_ and cov_ pins end exactly on the notch's edges, where the channel estimator's pins abut
# them. The router models the area outside the die polygon as an obstruction of wide metal, so
# at each such pin it reports an end-of-line spacing marker and a zero-area short against that
# obstruction, although the pin is legal: the kit's deck and sign-off's routing check, which
# reads the same layout, find nothing there. Exactly those two markers are accepted at each pin,
# on the pin's layer and on the notch edge at the pin's span. Every other marker still fails.
NOTCH_KINDS = ("Lef58SpacingEndOfLine", "Short")
EDGE_TOLERANCE = 0.002
# The end-of-line marker spans the pin's end and the rule's WITHIN window (0.04 um) on each side
WITHIN_UM = 0.04


def read_notch_pins(path):
    """Returns the inner corner and the est_/cov_ pins' layer and span on their notch edge."""
    units = corner = None
    pins = {}
    name = layer = box = None
    with open(path) as layout:
        in_pins = False
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                points = list(zip(numbers[0::2], numbers[1::2]))
                xs = sorted({x for x, _ in points})
                ys = sorted({y for _, y in points})
                inner = [(x, y) for x, y in points if xs[0] < x < xs[-1] and ys[0] < y < ys[-1]]
                if len(points) != 6 or len(inner) != 1:
                    raise ValueError(f"{path}: the die is not an L: {line.strip()}")
                corner = inner[0]
            elif words[0] == "PINS":
                in_pins = True
            elif in_pins and words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                if words[0] == "-":
                    name, layer, box = words[1], None, None
                if "LAYER" in words:
                    index = words.index("LAYER")
                    layer = words[index + 1]
                    box = [float(value) for value in re.findall(r"-?\d+", " ".join(words[index + 2:]))[:4]]
                if "PLACED" in words or "FIXED" in words:
                    index = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                    x, y = float(words[index + 2]), float(words[index + 3])
                    if name and name.startswith(("est_", "cov_")) and layer and box:
                        pins[name] = (layer, (x + box[0]) / units, (y + box[1]) / units,
                                      (x + box[2]) / units, (y + box[3]) / units)
    if units is None or corner is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    corner = (corner[0] / units, corner[1] / units)
    return corner, pins


def notch_marker(kind, sources, layer, box, corner, pins, seen):
    """True for one of the two markers that the router gives a pin ending on the notch's edge."""
    if kind not in NOTCH_KINDS or len(sources) != 2 or sources[1] != "obstruction:":
        return False
    if not sources[0].startswith("net:"):
        return False
    name = sources[0][4:]
    if name not in pins or pins[name][0] != layer or (name, kind) in seen:
        return False
    _, left, bottom, right, top = pins[name]
    low_x, low_y, high_x, high_y = box
    near = lambda value, target: abs(value - target) <= EDGE_TOLERANCE
    reach = EDGE_TOLERANCE + (WITHIN_UM if kind == "Lef58SpacingEndOfLine" else 0.0)
    if name.startswith("est_"):
        on_edge = near(right, corner[0]) and near(low_x, corner[0]) and near(high_x, corner[0])
        along = low_y >= bottom - reach and high_y <= top + reach
    else:
        on_edge = near(top, corner[1]) and near(low_y, corner[1]) and near(high_y, corner[1])
        along = low_x >= left - reach and high_x <= right + reach
    if on_edge and along:
        seen.add((name, kind))
        return True
    return False


# Router markers are grouped by type and layer, after the notch pins' own markers are set apart.
def read_markers(path, layout):
    corner, pins = read_notch_pins(layout)
    classes = collections.Counter()
    seen = set()
    kind = sources = None
    with open(path) as report:
        for line in report:
            text = line.strip()
            if text.startswith("violation type:"):
                kind = text.split(":", 1)[1].strip().replace(" ", "_")
            elif text.startswith("srcs:"):
                sources = text.split()[1:]
            elif text.startswith("bbox"):
                match = re.match(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)$", text)
                if kind is None or sources is None or not match:
                    raise ValueError(f"{path}: unparsed marker near: {text}")
                box = [float(value) for value in match.groups()[:4]]
                layer = match.group(5)
                if notch_marker(kind, sources, layer, box, corner, pins, seen):
                    classes["notch-pins"] += 1
                elif "obstruction:" in sources:
                    classes["die-edge"] += 1
                else:
                    classes[f"{kind}/{layer}"] += 1
                kind = sources = None
            elif text:
                raise ValueError(f"{path}: unparsed line: {text}")
    accepted = classes.pop("notch-pins", 0)
    print(f"route check: {accepted} router markers accepted at {len({name for name, _ in seen})} "
          f"notch pins ({len(pins)} est_ and cov_ pins)")
    return [(f"route/drc/{name}", f"{count} router markers {name}") for name, count in sorted(classes.items())]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--route", required=True, help="the route stage's folder")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--layout", default="rlm_routed.def", help="the routed DEF, in the route folder")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    try:
        problems = read_connectivity(f"{args.route}/connectivity.txt")
        problems += read_timing(f"{args.route}/timing.txt")
        problems += read_markers(f"{args.route}/drc.rpt", f"{args.route}/{args.layout}")
    except (OSError, ValueError) as error:
        print(f"route check: cannot judge: {error}")
        return 1

    failed = 0
    for key, text in problems:
        listed = key in pending
        failed += not listed
        print(f"route check: {'pending' if listed else 'FAIL'} {key}: {text}")
    print(f"route check: {'FAIL' if failed else 'PASS'} ({failed} unlisted, {len(problems) - failed} pending)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
