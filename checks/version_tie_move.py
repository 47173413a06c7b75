#!/usr/bin/env python3
"""Copy of a netlist with one version bit (IDCODE [31:28] and STATUS [15:12]) moved to the other tie
cell of its pair, as a metal-only release would move it."""

import argparse
import re
import sys

CELL = r"(TIEHIx1|TIELOx1)_ASAP7_75t_\w+"


def tie_instance(text, name):
    """The instance's cell, its whole text and the net on its output, or None where it is open."""
    pattern = re.compile(r"(?m)^ *(" + CELL + r") +" + re.escape(name) + r" +\((.*?)\);", re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        raise ValueError(f"{name}: {len(found)} tie instances")
    match = pattern.search(text)
    pins = re.findall(r"\.(H|L)\(\s*([^)]*?)\s*\)", match.group(3))
    net = pins[0][1] if pins and pins[0][1] else None
    # A tie whose net reaches no other pin counts as open
    if net is not None and len(re.findall(r"\(\s*" + re.escape(net) + r"\s*\)", text)) < 2:
        net = None
    return match, net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--bit", type=int, required=True, choices=range(4))
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        with open(options.netlist) as handle:
            text = handle.read()
        prefix = f"\\u_tap.u_version.u_bit{options.bit}_"
        high, high_net = tie_instance(text, prefix + "high")
        low, low_net = tie_instance(text, prefix + "low")
    except (OSError, ValueError) as error:
        print(f"version tie move: FAIL {error}")
        return 1
    if (high_net is None) == (low_net is None):
        print(f"version tie move: FAIL bit {options.bit} has {'both' if high_net else 'neither'} of its ties connected")
        return 1

    # The connected tie's output goes open and the open one takes its net
    net = high_net or low_net
    edits = []
    for match, pin, connect in ((high, "H", low_net is not None), (low, "L", high_net is not None)):
        cell = match.group(1)
        name = match.group(0).split()[1]
        body = f".{pin}({net} )" if connect else ""
        edits.append((match.start(), match.end(), f"  {cell} {name}  ({body});"))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(options.out, "w") as handle:
        handle.write(text)
    value = "high" if low_net is not None else "low"
    print(f"version tie move: bit {options.bit} ({net}) now on its {value} tie, written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
