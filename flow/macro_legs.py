#!/usr/bin/env python3
"""Summary of the macro input legs from flow/macro_legs.tcl, failing where a leg misses the hold floor."""

import argparse
import re
import sys

FIELDS = ("macro", "pin", "after_mux", "func_start", "func_setup_ss_ps", "func_hold_ff_ps",
          "bist_start", "bist_setup_ss_ps", "bist_hold_ff_ps")


def read_legs(path):
    rows = []
    header = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                if tuple(fields) != FIELDS:
                    raise ValueError(f"{path}:{number}: header {fields} is not that of macro_legs.tcl")
                header = fields
                continue
            if len(fields) != len(FIELDS):
                raise ValueError(f"{path}:{number}: {len(fields)} fields, not {len(FIELDS)}")
            row = dict(zip(FIELDS, fields))
            for key in ("func_setup_ss_ps", "func_hold_ff_ps", "bist_setup_ss_ps", "bist_hold_ff_ps"):
                row[key] = float(row[key])
            row["after_mux"] = int(row["after_mux"])
            rows.append(row)
    if not rows:
        raise ValueError(f"{path}: no pins")
    return rows


def group_of(row):
    """Macro type and pin kind: the collar's data leg is long, its address and enables short."""
    kind = "data" if row["pin"].startswith("wd_in") else "address and enables"
    return re.sub(r"\.u_ram$", "", row["macro"]), kind


def rst_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="table of flow/macro_legs.tcl")
    parser.add_argument("--hold-floor", type=float, default=6.0, help="least hold at FF on either leg (ps)")
    options = parser.parse_args()
    rows = read_legs(options.table)

    groups = {}
    for row in rows:
        groups.setdefault(group_of(row), []).append(row)
    header = ["Wrapper", "Pins", "Kind", "After mux", "func setup SS", "func hold FF",
              "bist setup SS", "bist hold FF"]
    lines = []
    for (macro, kind), members in sorted(groups.items()):
        lines.append([macro, str(len(members)), kind, str(sum(row["after_mux"] for row in members)),
                      f"{min(row['func_setup_ss_ps'] for row in members):+.1f}",
                      f"{min(row['func_hold_ff_ps'] for row in members):+.1f}",
                      f"{min(row['bist_setup_ss_ps'] for row in members):+.1f}",
                      f"{min(row['bist_hold_ff_ps'] for row in members):+.1f}"])
    print(rst_table(header, lines))

    short = [f"{row['macro']}/{row['pin']} ({mode} {row[mode + '_hold_ff_ps']:+.1f} ps)"
             for row in rows for mode in ("func", "bist")
             if row[mode + "_hold_ff_ps"] < options.hold_floor]
    print(f"{len(rows)} pins, {len(short)} legs under {options.hold_floor:+.1f} ps of hold at FF")
    if short:
        for leg in short[:20]:
            print(f"FAIL {leg}")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        sys.exit(1)
