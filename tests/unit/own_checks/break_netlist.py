#!/usr/bin/env python3
"""Writes a copy of a gate netlist with one output port left undriven or one scan input tied low."""

import argparse
import re
import sys


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def undrive(text, port):
    # The port's one driver is an output pin of a cell, which gets a dangling net instead
    pattern = re.compile(r"\.(Y|Q|QN|CON|SN)\(" + re.escape(port) + r"\)")
    found = pattern.findall(text)
    if len(found) != 1:
        raise ValueError(f"{len(found)} cell outputs drive {port}")
    return pattern.sub(lambda match: f".{match.group(1)}({port}_undriven)", text)


def tie_scan_input(text, instance):
    start = re.search(r"^\s*SDF\w+\s+" + re.escape(escaped(instance)) + r"\s*\(", text, re.MULTILINE)
    if not start:
        raise ValueError(f"no scan flop {instance}")
    end = text.index(");", start.end())
    statement = text[start.start():end]
    tied, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", statement)
    if count != 1:
        raise ValueError(f"{instance} has {count} SI connections")
    return text[:start.start()] + tied + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--undrive", metavar="PORT")
    fault.add_argument("--tie-scan-input", metavar="INSTANCE")
    options = parser.parse_args()

    with open(options.netlist) as netlist:
        text = netlist.read()
    try:
        if options.undrive:
            text = undrive(text, options.undrive)
        else:
            text = tie_scan_input(text, options.tie_scan_input)
    except ValueError as error:
        print(f"FAIL {options.netlist}: {error}")
        return 1
    with open(options.out, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
