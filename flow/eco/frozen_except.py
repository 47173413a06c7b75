#!/usr/bin/env python3
"""The [frozen] exceptions of the sign-off configuration, from the ECO's lists of removed cells.

The ECO removes only cells of the logic that the change replaces (stage 1: removed registers and
the gates and buffers that only they, or the replaced cones, used) and the buffers of scan hops that
the restitch replaces (stage 3). Each is named exactly, grouped with the reason of its group. The
block between the markers in the configuration is written by this script:

    frozen_except.py --eco build/rlm/eco --config signoff/rlm.toml           rewrites the block
    frozen_except.py --eco build/rlm/eco --config signoff/rlm.toml --check   exits 1 if it differs
"""

import argparse
import re
import sys

BEGIN = "# BEGIN frozen exceptions, written by flow/eco/frozen_except.py from the ECO's removed cells"
END = "# END frozen exceptions"

REASONS = {
    "u_dispatch": "the dispatcher's framing count, its event pulse and their logic, which the per-carrier events replace",
    "u_eval_filter": "the filter's single overflow pulse and its logic, which the per-carrier pulses replace",
    "u_regfile": "the sticky bits' next-state logic and the STATUS read mux of 1.0, rebuilt for the carrier bits",
    "u_ring_node": "the ring node's read-data logic of bits [10:5], rebuilt for the carrier bits",
    "u_tap": "the IDCODE capture of bit 28 (version 0), rebuilt for version 1",
    "u_mapping": "mantissa[1], which the 1.1 netlist drops (its value reaches no register), and the logic of its two readers, rebuilt",
    "flow": "buffers that the 1.0 flow added, whose only loads were cells that the change replaces",
    "scan": "hold buffers of scan hops that the restitch of the new flops replaces",
}


def read_names(path):
    try:
        with open(path) as stream:
            names = [line.strip() for line in stream if line.strip()]
    except OSError as error:
        raise SystemExit(f"FAIL {error}")
    for name in names:
        if '"' in name or " " in name:
            raise SystemExit(f"FAIL {path}: cannot write the name {name!r}")
    return names


def group_of(name):
    unit = name.split(".", 1)[0]
    if unit in REASONS and "." in name:
        return unit
    return "flow"


def block(logic_cells, scan_cells):
    groups = {}
    for name in logic_cells:
        groups.setdefault(group_of(name), []).append(name)
    if scan_cells:
        groups.setdefault("scan", []).extend(scan_cells)
    unknown = set(groups) - set(REASONS)
    if unknown:
        raise SystemExit(f"FAIL no reason for cells of {sorted(unknown)}")
    lines = [BEGIN, "except = ["]
    for key in REASONS:
        if key not in groups:
            continue
        lines.append(f"    # {REASONS[key]}")
        for name in sorted(groups[key]):
            lines.append(f'    "{name}",')
    lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--eco", required=True, help="the ECO's build folder")
    parser.add_argument("--config", required=True)
    parser.add_argument("--check", action="store_true")
    options = parser.parse_args()

    logic_cells = read_names(f"{options.eco}/removed_cells.txt")
    scan_cells = read_names(f"{options.eco}/removed_cells_scan.txt")
    wanted = block(logic_cells, scan_cells)
    text = open(options.config).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", re.S)
    if len(pattern.findall(text)) != 1:
        print(f"FAIL {options.config} must hold one block between the markers")
        return 1
    present = pattern.search(text).group(0)
    count = len(logic_cells) + len(scan_cells)
    if options.check:
        if present != wanted:
            print(f"FAIL the [frozen] exceptions in {options.config} differ from the ECO's {count} removed cells;"
                  " rerun flow/eco/frozen_except.py without --check")
            return 1
        print(f"PASS the [frozen] exceptions name the ECO's {count} removed cells")
        return 0
    with open(options.config, "w") as stream:
        stream.write(text.replace(present, wanted))
    print(f"wrote {count} exceptions into {options.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
