#!/usr/bin/env python3
"""Workload power of a sign-off run less the macro power that its configuration adds for the peak,
and each macro group against its expected figure."""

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
    power = report.get("figures", {}).get("power_mw")
    if power is None:
        power = check.get("figures", {}).get("power_mw")
    if isinstance(power, dict):
        power = power.get("value")
    if not isinstance(power, (int, float)) or power <= 0:
        raise Fault(f"{path} gives no power_mw")
    return float(power)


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
                    instances.append((fields[0], fields[1], float(fields[5])))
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
    """The configured power.macro_mw of each macro master, in watts."""
    added = config.get("power", {}).get("macro_mw", {})
    if not isinstance(added, dict):
        raise Fault(f"{path}: power.macro_mw is not a table")
    for master, milliwatts in added.items():
        if not isinstance(milliwatts, (int, float)) or milliwatts < 0:
            raise Fault(f"{path}: power.macro_mw.{master} = {milliwatts!r} is not a power in mW")
    return {master: milliwatts * 1e-3 for master, milliwatts in added.items()}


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
            count, watts = expected.get(row[macro], (0, 0.0))
            expected[row[macro]] = (count + 1, watts + float(row[value]))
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
        power = read_report(options.report)
        instances = read_instances(instances_path)
        added = macro_power(read_config(options.config, options.root), options.config)
        expected = read_expected(options.expected)
    except Fault as fault:
        print(f"FAIL {fault}")
        print("workload power check: FAIL")
        return 1
    faults = []

    # Sum of the instances against the run's figure
    total = sum(watts for _, _, watts in instances)
    apart = abs(total * 1e3 - power) / power
    print(f"sign-off power {power:.2f} mW, {total * 1e3:.2f} mW summed over {len(instances)} instances "
          f"({100 * apart:.2f}% apart)")
    if apart > SUM_TOLERANCE:
        faults.append(f"the instances sum to {total * 1e3:.2f} mW, more than {100 * SUM_TOLERANCE:.1f}% "
                      f"from power_mw {power:.2f} mW")

    # Configured macro power, which must show in every instance of its macro
    masters = {cell for _, cell, _ in instances}
    for master in sorted(set(added) - masters):
        faults.append(f"power.macro_mw.{master} names no instance of the run")
    workload = total
    measured = {}
    for name, cell, watts in instances:
        own = watts - added.get(cell, 0.0)
        if cell in added:
            if own < 0:
                faults.append(f"{name} draws {watts * 1e3:.3f} mW, less than its macro_mw of "
                              f"{added[cell] * 1e3:.3f} mW, so that was not applied")
            workload -= added[cell]
        if cell in expected:
            count, watts_sum = measured.get(cell, (0, 0.0))
            measured[cell] = (count + 1, watts_sum + own)

    # Each macro group against its expected figure
    print(f"{'macro':18s} {'count':>5s} {'macro_mw':>8s} {'measured':>9s} {'expected':>9s} {'off':>7s}")
    for master, (count, watts) in sorted(expected.items(), key=lambda item: -item[1][1]):
        seen, own = measured.get(master, (0, 0.0))
        off = (own - watts) / watts
        print(f"{master:18s} {seen:5d} {added.get(master, 0.0) * 1e3:8.2f} {own * 1e3:9.3f} {watts * 1e3:9.3f} "
              f"{100 * off:+6.1f}%")
        if seen != count:
            faults.append(f"{master}: {seen} instances in the run, {count} expected")
        elif abs(off) > GROUP_TOLERANCE:
            faults.append(f"{master} draws {own * 1e3:.3f} mW, {100 * off:+.1f}% off its expected "
                          f"{watts * 1e3:.3f} mW (limit {100 * GROUP_TOLERANCE:.0f}%)")

    # The release's figure
    print(f"workload power {workload * 1e3:.2f} mW: sign-off power less {(total - workload) * 1e3:.2f} mW of "
          f"configured macro_mw (limit {WORKLOAD_LIMIT_MW:.1f} mW)")
    if workload * 1e3 > WORKLOAD_LIMIT_MW:
        faults.append(f"workload power {workload * 1e3:.2f} mW is over {WORKLOAD_LIMIT_MW:.1f} mW")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"workload power check: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
