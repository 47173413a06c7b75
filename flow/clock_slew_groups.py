#!/usr/bin/env python3
"""Worst clock-path slew by pin group and corner, from the clock slew check's pin tables."""

import argparse
import collections
import csv
import sys

GROUPS = (
    "register clock pins",
    "SRAM clock pins",
    "clock gates",
    "SRAM clock gates",
    "port buffers",
    "clk tree buffers",
    "SRAM clock buffers",
    "ring_clk tree",
    "tck tree",
)


def group(pin, cell):
    instance = pin.rsplit("/", 1)[0]
    if cell.startswith("fakeram"):
        return "SRAM clock pins"
    if cell.startswith("ICG"):
        return "SRAM clock gates" if instance.endswith("u_ram_gate.u_icg") else "clock gates"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "register clock pins"
    if instance.startswith("clkbuf_port_"):
        return "port buffers"
    if "tck" in instance:
        return "tck tree"
    if "ring_clk" in instance:
        return "ring_clk tree"
    if instance.startswith("clkbuf_sram"):
        return "SRAM clock buffers"
    if cell.startswith(("BUF", "INV")):
        return "clk tree buffers"
    raise ValueError(f"no group for {pin} ({cell})")


def read(path):
    worst = collections.defaultdict(lambda: collections.defaultdict(float))
    count = collections.defaultdict(set)
    over = collections.defaultdict(set)
    with open(path) as table:
        for row in csv.reader(table, delimiter="\t"):
            if not row or row[0].startswith("#"):
                continue
            if len(row) != 6:
                raise ValueError(f"{path}: unparsed line {row}")
            scene, pin, cell, _, slew, limit = row
            corner = scene.rsplit("_", 1)[1]
            name = group(pin, cell)
            worst[name][corner] = max(worst[name][corner], float(slew))
            count[name].add(pin)
            if float(slew) > float(limit):
                over[corner].add(pin)
    return worst, count, over


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="LABEL=clock_slew.tsv of the clock slew check")
    options = parser.parse_args()
    columns = []
    for item in options.tables:
        label, _, path = item.partition("=")
        try:
            columns.append((label, *read(path)))
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            return 1
    header = ["group"]
    for label, *_ in columns:
        header += [f"{label} pins"] + [f"{label} {corner}" for corner in ("ss", "tt", "ff")]
    print("\t".join(header))
    for name in GROUPS:
        line = [name]
        for _, worst, count, _ in columns:
            line += [str(len(count[name]))]
            line += [f"{worst[name][corner]:.1f}" if name in worst else "-" for corner in ("ss", "tt", "ff")]
        print("\t".join(line))
    line = ["pins over the limit"]
    for _, _, _, over in columns:
        line += [""] + [str(len(over[corner])) for corner in ("ss", "tt", "ff")]
    print("\t".join(line))
    return 0


if __name__ == "__main__":
    sys.exit(main())
