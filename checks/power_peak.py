#!/usr/bin/env python3
"""Sign-off workload power against the peak that the IR budget is sized for."""

import argparse
import json
import math
import sys

# Macro power at peak, by the requirement's estimates at 48 times 30.72 MHz. A grade with another
# clock scales them with it: release 2.0 runs at 52 times (1.59744 GHz), 2.17, 3.79 and 1.30 mW.
REQUIREMENT_MULTIPLE = 48
MACROS = {
    "fakeram_256x64": (12, 2.0),
    "fakeram_256x128": (4, 3.5),
    "fakeram7_256x32": (2, 1.2),
}
IR_LIMIT_AT_PEAK_PCT = 3.0
PEAK_SCALE = 1.25


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if value is None:
        value = report.get("checks", {}).get("power", {}).get("figures", {}).get(name)
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run with its power check")
    parser.add_argument("--multiple", type=int, default=52,
                        help="clk as a multiple of 30.72 MHz: 52 for release 2.0, 48 for the 1.x grade")
    options = parser.parse_args()
    if options.multiple <= 0:
        print(f"FAIL the clock multiple {options.multiple} is not positive")
        print("peak power check: FAIL")
        return 1
    scale = options.multiple / REQUIREMENT_MULTIPLE
    macros = {master: (count, milliwatts * scale) for master, (count, milliwatts) in MACROS.items()}

    try:
        with open(options.report) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("peak power check: FAIL")
        return 1

    power_check = report.get("checks", {}).get("power")
    power = figure(report, "power_mw")
    macro_power = figure(report, "macro_power_mw")
    faults = []
    if "fixture" in report:
        print(f"note: {report['fixture']}")
    if power_check is None or power_check.get("status") not in ("pass", "fail"):
        faults.append("the report has no power check that ran")
    if not isinstance(power, (int, float)) or not isinstance(macro_power, (int, float)):
        faults.append("the report lacks power_mw or macro_power_mw")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print("peak power check: FAIL")
        return 1

    # Peak: the workload's own logic power with every macro at the requirement's figure
    print(f"macros at {options.multiple} x 30.72 MHz: " + ", ".join(
        f"{master} {milliwatts:.2f} mW" for master, (_, milliwatts) in macros.items()))
    peak_macros = sum(count * milliwatts for count, milliwatts in macros.values())
    logic = power - macro_power
    peak = logic + peak_macros
    print(f"sign-off power {power:.2f} mW, of which macros {macro_power:.2f} mW and logic {logic:.2f} mW")
    print(f"peak power {peak:.2f} mW: logic {logic:.2f} mW and macros {peak_macros:.2f} mW")

    # Drop at 1.25 times peak, scaled from the drop at sign-off power
    drop = figure(report, "ir_drop_pct")
    if isinstance(drop, (int, float)) and power > 0:
        projected = drop * PEAK_SCALE * peak / power
        print(f"static drop {drop:.3f}% at sign-off power, {projected:.3f}% at {PEAK_SCALE} x peak "
              f"(limit {IR_LIMIT_AT_PEAK_PCT}%)")
        if projected > IR_LIMIT_AT_PEAK_PCT:
            faults.append(f"the drop at {PEAK_SCALE} x peak is over {IR_LIMIT_AT_PEAK_PCT}%")
    else:
        faults.append("the report has no ir_drop_pct, so the drop at 1.25 x peak can't be worked out")
    for fault in faults:
        print(f"FAIL {fault}")

    if power >= peak and not faults:
        print(f"sign-off power covers the peak by {power - peak:.2f} mW")
        print("peak power check: PASS")
        return 0

    if power >= peak:
        print("peak power check: FAIL")
        return 1

    # Shortfall shared over the macros in proportion to their figures
    shortfall = peak - power
    print(f"FAIL sign-off power is {shortfall:.2f} mW under the peak. The sign-off configuration must add "
          "at least this much a macro, on top of any macro_mw that it sets already:")
    print("[power]")
    added = 0.0
    for master, (count, milliwatts) in macros.items():
        each = math.ceil(100 * shortfall * milliwatts / peak_macros) / 100
        added += count * each
        print(f"macro_mw.{master} = {each:.2f}")
    print(f"which adds {added:.2f} mW")
    print("peak power check: FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
