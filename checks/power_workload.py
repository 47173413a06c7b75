#!/usr/bin/env python3
"""Workload power of a sign-off run: its power less the macro power that its configuration adds for
the peak, with each macro group against its expected figure."""

import argparse
import json
import os
import sys
import tomllib

WORKLOAD_LIMIT_MW = 85.0
GROUP_TOLERANCE = 0.10
SUM_TOLERANCE = 0.005
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class Fault(Exception):
    pass


def figure(report, check, name):
    value = report.get("figures", {}).get(name)
    if value is None:
        value = check.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    return float(value) if isinstance(value, (int, float)) else None


def read_report(path):
    try:
        with open(path) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError) as error:
        raise Fault(f"{path}: {error}")
    check = report.get("checks", {}).get("power") if isinstance(report.get("checks"), dict) else None
    if not isinstance(check, dict):
        raise Fault(f"{path} has no power check")
    if check.get("status") != "pass":
        raise Fault(f"{path}: the power check did not run and pass (status {check.get('status')})")
    power = figure(report, check, "power_mw")
    if power is None or power <= 0:
        raise Fault(f"{path} gives no power_mw")
    return power, figure(report, check, "macro_power_mw")


def read_instances(path):
    instances = []
    try:
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header != COLUMNS:
                raise Fault(f"{path}: header {header}, not {COLUMNS}")
            for number, line in enumerate(table, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(COLUMNS):
                    raise Fault(f"{path} line {number}: {len(fields)} fields, not {len(COLUMNS)}")
                try:
                    instances.append((fields[0], fields[1], float(fields[5]) * 1e3))
                except ValueError:
                    raise Fault(f"{path} line {number}: total_w '{fields[5]}' is not a number")
    except OSError as error:
        raise Fault(str(error))
    if not instances:
        raise Fault(f"{path} lists no instance")
    return instances


def merge(into, table, origin):
    for key, value in table.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value, origin)
        elif key in into:
            raise Fault(f"{origin}: {key} is set twice")
        else:
            into[key] = value


def read_config(path, root, seen=()):
    """The configuration with its included files, which add up as sign-off reads them."""
    if path in seen:
        raise Fault(f"{path} includes itself")
    try:
        with open(path, "rb") as config_file:
            config = tomllib.load(config_file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Fault(f"{path}: {error}")
    includes = config.pop("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        merge(config, read_config(os.path.join(root, include), root, (*seen, path)), include)
    return config


def macro_power(config, path):
    """The configured power.macro_mw of each macro master."""
    added = config.get("power", {}).get("macro_mw", {})
    if not isinstance(added, dict):
        raise Fault(f"{path}: power.macro_mw is not a table")
    for master, milliwatts in added.items():
        if not isinstance(milliwatts, (int, float)) or milliwatts < 0:
            raise Fault(f"{path}: power.macro_mw.{master} = {milliwatts!r} is not a power in mW")
    return dict(added)


def read_expected(path):
    expected = {}
    try:
        with open(path) as table:
            rows = [line.rstrip("\n").split("\t") for line in table if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise Fault(str(error))
    if not rows or "macro" not in rows[0] or "expected_w" not in rows[0]:
        raise Fault(f"{path} has no macro and expected_w columns")
    macro, value = rows[0].index("macro"), rows[0].index("expected_w")
    for row in rows[1:]:
        try:
            count, milliwatts = expected.get(row[macro], (0, 0.0))
            expected[row[macro]] = (count + 1, milliwatts + float(row[value]) * 1e3)
        except (IndexError, ValueError):
            raise Fault(f"{path}: unreadable row {row}")
    if not expected:
        raise Fault(f"{path} lists no macro")
    return expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run with its power check")
    parser.add_argument("--instances", help="its power report (default: power/instances.tsv beside report.json)")
    parser.add_argument("--config", required=True, help="the sign-off configuration of that run")
    parser.add_argument("--expected", required=True, help="table of each macro's expected power")
    parser.add_argument("--root", default=".", help="project root, from which included files are read")
    options = parser.parse_args()
    instances_path = options.instances or os.path.join(os.path.dirname(options.report), "power", "instances.tsv")

    try:
        power, macro_figure = read_report(options.report)
        instances = read_instances(instances_path)
        added = macro_power(read_config(options.config, options.root), options.config)
        expected = read_expected(options.expected)
    except Fault as fault:
        print(f"FAIL {fault}")
        print("workload power check: FAIL")
        return 1
    faults = []

    # Configured macro power of the run's macros
    masters = {cell for _, cell, _ in instances}
    for master in sorted(set(added) - masters):
        faults.append(f"power.macro_mw.{master} names no instance of the run")
    configured = sum(added.get(cell, 0.0) for _, cell, _ in instances)

    # Sign-off adds macro_mw to its power figures and leaves it out of the instance rows, so
    # the run's power must be the rows' sum plus the configured macro power.
    total = sum(milliwatts for _, _, milliwatts in instances)
    apart = abs(power - configured - total) / power
    print(f"sign-off power {power:.2f} mW: {total:.2f} mW summed over {len(instances)} instances "
          f"and {configured:.2f} mW of configured macro_mw ({100 * apart:.2f}% apart)")
    if apart > SUM_TOLERANCE:
        faults.append(f"the run's power is not its instances plus the configured macro_mw: power_mw "
                      f"{power:.2f} mW, instances {total:.2f} mW and macro_mw {configured:.2f} mW "
                      f"({100 * apart:.1f}% apart, limit {100 * SUM_TOLERANCE:.1f}%)")

    # Macro power of the run against its rows
    macros = set(added) | set(expected)
    rows = sum(milliwatts for _, cell, milliwatts in instances if cell in macros)
    if macro_figure is None:
        print(f"sign-off gives no macro_power_mw; the macro rows sum to {rows:.2f} mW")
    else:
        print(f"sign-off macro power {macro_figure:.2f} mW less {configured:.2f} mW of macro_mw is "
              f"{macro_figure - configured:.2f} mW, against {rows:.2f} mW in the macro rows")

    # Each macro group on its own rows
    measured = {}
    for _, cell, milliwatts in instances:
        if cell in expected:
            count, group = measured.get(cell, (0, 0.0))
            measured[cell] = (count + 1, group + milliwatts)
    print(f"{'macro':18s} {'count':>5s} {'macro_mw':>8s} {'measured':>9s} {'expected':>9s} {'off':>7s}")
    for master, (count, target) in sorted(expected.items(), key=lambda item: -item[1][1]):
        seen, own = measured.get(master, (0, 0.0))
        off = (own - target) / target
        print(f"{master:18s} {seen:5d} {added.get(master, 0.0):8.2f} {own:9.3f} {target:9.3f} "
              f"{100 * off:+6.1f}%")
        if seen != count:
            faults.append(f"{master}: {seen} instances in the run, {count} expected")
        elif abs(off) > GROUP_TOLERANCE:
            faults.append(f"{master} draws {own:.3f} mW, {100 * off:+.1f}% off its expected "
                          f"{target:.3f} mW (limit {100 * GROUP_TOLERANCE:.0f}%)")

    # The release's figure
    workload = power - configured
    print(f"workload power {workload:.2f} mW: sign-off power {power:.2f} mW less {configured:.2f} mW of "
          f"configured macro_mw, with {total:.2f} mW in the instance rows (limit {WORKLOAD_LIMIT_MW:.1f} mW)")
    if workload > WORKLOAD_LIMIT_MW:
        faults.append(f"workload power {workload:.2f} mW is over {WORKLOAD_LIMIT_MW:.1f} mW")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"workload power check: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
