#!/usr/bin/env python3
"""Before-and-after table of the new and touched paths, from two tables of flow/eco/new_paths.tcl."""

import csv
import sys


def read(path):
    with open(path) as handle:
        rows = csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t")
        table = {(row["path"], row["mode"]): row for row in rows}
    if not table:
        raise ValueError(f"{path} holds no paths")
    return table


def worst(values):
    numbers = [float(value) for value in values if value not in ("absent", "untimed")]
    return min(numbers) if numbers else None


def main():
    before, after = read(sys.argv[1]), read(sys.argv[2])
    if set(before) != set(after):
        print("paths: FAIL the two tables list different paths")
        return 1
    columns = ("setup_ss_ps", "hold_ss_ps", "setup_ff_ps", "hold_ff_ps")
    print(f"{'path':36s} {'mode':8s} " + " ".join(f"{column[:-3]:>17s}" for column in columns))
    failed = []
    for key in before:
        cells = []
        for column in columns:
            cells.append(f"{before[key][column]:>8s}>{after[key][column]:>8s}")
        print(f"{key[0]:36s} {key[1]:8s} " + " ".join(cells))
        for column in columns:
            value = after[key][column]
            if value not in ("absent", "untimed") and float(value) < 0:
                failed.append(f"{key[0]} {key[1]} {column} {value}")
    setup = worst(after[key]["setup_ss_ps"] for key in after if key[1] in ("func", "bist"))
    hold = worst(after[key][column] for key in after for column in ("hold_ss_ps", "hold_ff_ps"))
    print(f"paths: worst after, setup at SS in func and bist {setup} ps, hold {hold} ps")
    if failed:
        print("paths: FAIL " + "; ".join(failed))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
