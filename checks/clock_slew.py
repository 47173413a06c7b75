#!/usr/bin/env python3
"""Clock-tree slew in every mode and corner against the SDC's clock-path limit."""

import argparse
import collections
import math
import os
import shlex
import subprocess
import sys

MODES = ("func", "bist", "shift", "capture")
CORNERS = ("ss", "tt", "ff")
TIMEOUT_S = 1800


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="placed or routed database (.odb) or DEF")
    parser.add_argument("--tool", default=os.environ.get("LAYOUT"),
                        help="command that runs a layout Tcl script (default: $LAYOUT)")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--work", required=True, help="folder for the pin table and the log")
    parser.add_argument("--extra-sdc", help="constraints read after each mode's own")
    options = parser.parse_args()

    if not options.tool or not options.platform:
        print("FAIL no layout command or platform given")
        return 1
    if not os.path.exists(options.layout):
        print(f"FAIL {options.layout} not found")
        return 1
    os.makedirs(options.work, exist_ok=True)
    table = os.path.join(options.work, "clock_slew.tsv")
    log = os.path.join(options.work, "clock_slew.log")
    for mode in ("",) + MODES:
        path = f"{table}.{mode}" if mode else table
        if os.path.exists(path):
            os.remove(path)

    # Pin table from the layout tool, one session a mode to keep the memory down
    environment = dict(os.environ, PLATFORM_DIR=options.platform, BUILD_DIR=options.work,
                       CLOCK_SLEW_LAYOUT=os.path.abspath(options.layout))
    if options.extra_sdc:
        environment["CLOCK_SLEW_EXTRA_SDC"] = os.path.abspath(options.extra_sdc)
    command = shlex.split(options.tool) + ["flow/clock_slew.tcl"]
    for mode in MODES:
        environment.update(CLOCK_SLEW_MODES=mode, CLOCK_SLEW_TABLE=os.path.abspath(f"{table}.{mode}"))
        try:
            with open(f"{log}.{mode}", "w") as log_file:
                result = subprocess.run(command, env=environment, stdout=log_file, stderr=subprocess.STDOUT,
                                        timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            print(f"FAIL the layout tool ran past {TIMEOUT_S} s in {mode}, see {log}.{mode}")
            return 1
        if result.returncode != 0 or not os.path.exists(f"{table}.{mode}"):
            print(f"FAIL the layout tool exited {result.returncode} in {mode}, see {log}.{mode}")
            return 1
    with open(table, "w") as joined:
        for mode in MODES:
            with open(f"{table}.{mode}") as part:
                joined.write(part.read())
            os.remove(f"{table}.{mode}")

    # Worst pin and misses by scene
    worst = {}
    pins = collections.Counter()
    misses = collections.defaultdict(list)
    unlimited = collections.defaultdict(list)
    limits = {}
    faults = []
    with open(table) as rows:
        for number, line in enumerate(rows, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                scene, pin, cell, _direction, slew_text, limit_text = fields
                slew = float(slew_text)
                limit = float(limit_text) if limit_text else None
                if not math.isfinite(slew) or (limit is not None and not math.isfinite(limit)):
                    raise ValueError(slew_text)
            except ValueError:
                faults.append(f"{table}:{number}: unreadable row {line.strip()!r}")
                continue
            pins[scene] += 1
            if scene not in worst or slew > worst[scene][0]:
                worst[scene] = (slew, pin, cell)
            if limit is None:
                unlimited[scene].append(pin)
            else:
                limits[scene] = min(limit, limits.get(scene, limit))
                if slew > limit:
                    misses[scene].append((slew, limit, pin, cell))

    print(f"{'scene':<12} {'pins':>6} {'worst_ps':>10} {'limit_ps':>9} {'over':>6}  worst pin")
    for mode in MODES:
        for corner in CORNERS:
            scene = f"{mode}_{corner}"
            if not pins[scene]:
                faults.append(f"{scene}: no clock pins measured")
                continue
            slew, pin, cell = worst[scene]
            limit = f"{limits[scene]:.1f}" if scene in limits else "none"
            print(f"{scene:<12} {pins[scene]:>6} {slew:>10.1f} {limit:>9} {len(misses[scene]):>6}  {pin} ({cell})")
    for scene, found in sorted(misses.items()):
        if not found:
            continue
        slew, limit, pin, cell = max(found)
        faults.append(f"{scene}: {len(found)} pins over the clock-path limit, the worst {pin} ({cell}) "
                      f"at {slew:.1f} ps against {limit:.1f} ps")

    # Every clock pin must be judged, so a pin that no set_max_transition -clock_path reaches fails
    for scene, found in sorted(unlimited.items()):
        faults.append(f"{scene}: {len(found)} clock pins have no clock-path limit, such as {found[0]}")

    for fault in faults:
        print(f"FAIL {fault}")
    print("clock slew check: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
