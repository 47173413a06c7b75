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


# Router markers are grouped by type and layer. A marker against the unnamed obstruction that the
# router puts outside the die polygon is classed apart, as die-edge.
def read_markers(path):
    classes = collections.Counter()
    kind = sources = None
    with open(path) as report:
        for line in report:
            text = line.strip()
            if text.startswith("violation type:"):
                kind = text.split(":", 1)[1].strip().replace(" ", "_")
            elif text.startswith("srcs:"):
                sources = text.split()[1:]
            elif text.startswith("bbox"):
                match = re.search(r"on Layer (\S+)", text)
                if kind is None or sources is None or not match:
                    raise ValueError(f"{path}: unparsed marker near: {text}")
                if "obstruction:" in sources:
                    classes["die-edge"] += 1
                else:
                    classes[f"{kind}/{match.group(1)}"] += 1
                kind = sources = None
            elif text:
                raise ValueError(f"{path}: unparsed line: {text}")
    return [(f"route/drc/{name}", f"{count} router markers {name}") for name, count in sorted(classes.items())]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--route", required=True, help="the route stage's folder")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    pending = read_pending(args.pending)
    try:
        problems = read_connectivity(f"{args.route}/connectivity.txt")
        problems += read_timing(f"{args.route}/timing.txt")
        problems += read_markers(f"{args.route}/drc.rpt")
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
