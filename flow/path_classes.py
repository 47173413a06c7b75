#!/usr/bin/env python3
"""Table of the path classes from the tables of flow/path_classes.tcl, one column pair a run."""

import argparse
import sys

FUNC_FIELDS = ("class", "mode", "members", "setup_ss_ps", "failing_ss")


def read_classes(path):
    """{class: {mode: row}} of one table, in the order of its rows."""
    classes = {}
    header = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                if tuple(header[:len(FUNC_FIELDS)]) != FUNC_FIELDS:
                    raise ValueError(f"{path}:{number}: header {header} is not that of path_classes.tcl")
                continue
            if len(fields) != len(header):
                raise ValueError(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
            row = dict(zip(header, fields))
            if row["mode"] not in ("func", "bist"):
                raise ValueError(f"{path}:{number}: mode {row['mode']}")
            classes.setdefault(row["class"], {})[row["mode"]] = row
    if header is None or not classes:
        raise ValueError(f"{path}: no rows")
    for name, modes in classes.items():
        if set(modes) != {"func", "bist"}:
            raise ValueError(f"{path}: class {name} lacks a mode")
    return classes


def signed(value):
    try:
        return f"{float(value):+.1f}"
    except ValueError:
        return value


def pair(modes, field, shown):
    """The func figure, and the bist figure after a slash where it differs."""
    func = shown(modes["func"][field])
    bist = shown(modes["bist"][field])
    return func if func == bist else f"{func} / {bist}"


def rst_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


PORT_FIELDS = ("class", "mode", "register", "period_less_delay", "setup", "mean_derate", "register_derate",
               "offset", "pessimism_credit", "left", "path", "slack")
PORT_HEADER = ("Port class", "Mode", "Period less delay", "Setup", "Mean derate", "Register derate", "Offset",
               "CRPR", "Left", "Path", "Slack")


def port_budgets(path):
    """The port budget table of flow/path_classes.tcl, its terms checked to add up to each slack."""
    rows = []
    with open(path) as table:
        lines = [line.rstrip("\n") for line in table if line.strip() and not line.startswith("#")]
    if not lines or tuple(lines[0].split("\t")) != PORT_FIELDS:
        raise ValueError(f"{path}: no port budget header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(PORT_FIELDS):
            raise ValueError(f"{path}: row {number} has {len(fields)} fields")
        row = dict(zip(PORT_FIELDS, fields))
        values = [float(row[key]) for key in PORT_FIELDS[3:]]
        start, setup, mean, register, offset, credit, left, delay, slack = values
        if abs(start - setup - mean - register - offset + credit - left) > 0.15 or abs(left - delay - slack) > 0.15:
            raise ValueError(f"{path}: row {number} ({row['class']}, {row['mode']}) does not add up")
        rows.append([row["class"], row["mode"]] + [f"{value:.1f}" for value in values])
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--column", action="append", metavar="LABEL=TABLE",
                        help="a run's table of flow/path_classes.tcl under its label")
    parser.add_argument("--hold", action="store_true", help="hold at FF in place of setup at SS")
    parser.add_argument("--ports", metavar="TABLE", help="the port budget table of a run behind the tree")
    options = parser.parse_args()
    if options.ports:
        print(rst_table(list(PORT_HEADER), port_budgets(options.ports)))
        return 0
    if not options.column:
        parser.error("give --column or --ports")
    slack_field, failing_field = ("hold_ff_ps", "failing_ff") if options.hold else ("setup_ss_ps", "failing_ss")

    runs = []
    for column in options.column:
        label, separator, path = column.partition("=")
        if not separator or not label or not path:
            parser.error(f"--column {column}: give LABEL=TABLE")
        classes = read_classes(path)
        if slack_field not in next(iter(classes.values()))["func"]:
            print(f"FAIL {label}: {path} has no {slack_field}", file=sys.stderr)
            return 1
        runs.append((label, classes))

    names = list(runs[0][1])
    for label, classes in runs[1:]:
        if list(classes) != names:
            print(f"FAIL {label}: classes {list(classes)} differ from {names}", file=sys.stderr)
            return 1

    header = ["Class"]
    for label, _ in runs:
        header += [f"{label}: worst (ps)", f"{label}: under 0"]
    rows = []
    for name in names:
        row = [name]
        for _, classes in runs:
            row += [pair(classes[name], slack_field, signed), pair(classes[name], failing_field, str)]
        rows.append(row)
    print(rst_table(header, rows))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        sys.exit(1)
