#!/usr/bin/env python3
"""SLVT share of the cells and utilization of the L's core, on the final layout."""

import argparse
import os
import re
import sys

import layout_text

SLVT_SHARE_MAX_PCT = 35.0
START_UTILIZATION_PCT = 63.0
START_TOLERANCE_PCT = 1.0
INSTANCE = re.compile(r"^\s*(\w+)\s+\S+\s+\(")


def netlist_area(path, sizes):
    area = 0.0
    instances = 0
    unknown = set()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) == "module":
                continue
            master = match.group(1)
            if master in sizes:
                area += sizes[master][0] * sizes[master][1]
                instances += 1
            else:
                unknown.add(master)
    return area, instances, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilization")
    options = parser.parse_args()

    try:
        sizes = layout_text.read_lef_sizes(layout_text.platform_lefs(options.platform or ""))
        design = layout_text.read_def(options.def_path)
        core = layout_text.core_polygon(design)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("SLVT and utilization check: FAIL")
        return 1
    unit = design["units"]
    faults = []

    # SLVT share, fill, decap, taps and spare cells aside
    # Spares are all LVT and unused, so counting them would lower the share of the working logic.
    logic = [cell for cell in design["components"]
             if not cell["master"].startswith(layout_text.PHYSICAL_PREFIXES + ("fakeram",))
             and not cell["name"].startswith("spare_")]
    spares = sum(1 for cell in design["components"] if cell["name"].startswith("spare_"))
    slvt = sum(1 for cell in logic if cell["master"].endswith("_SL"))
    share = 100 * slvt / len(logic) if logic else 0.0
    print(f"cells {len(logic)} SLVT {slvt} share_pct {share:.2f} spare_cells_aside {spares}")
    if not logic:
        faults.append("no standard cells in the DEF")
    if share > SLVT_SHARE_MAX_PCT:
        faults.append(f"SLVT holds {share:.2f}% of the cells, over {SLVT_SHARE_MAX_PCT}%")

    # Areas
    # Taps count as cells, as they take row space. Fill and decap only take what is left.
    core_area = layout_text.polygon_area([(x / unit, y / unit) for x, y in core])
    cell_area = 0.0
    macro_area = 0.0
    missing = set()
    for cell in design["components"]:
        master = cell["master"]
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        area = sizes[master][0] * sizes[master][1]
        if master in layout_text.SRAM_MASTERS:
            macro_area += area
        else:
            cell_area += area
    for master in sorted(missing):
        faults.append(f"no LEF size for {master}")
    for cell in design["unplaced"][:5]:
        faults.append(f"{cell['name']} ({cell['master']}) is not placed")
    utilization = 100 * (cell_area + macro_area) / core_area
    print(f"core_area_um2 {core_area:.1f} cell_area_um2 {cell_area:.1f} macro_area_um2 {macro_area:.1f} "
          f"utilization_pct {utilization:.2f}")

    # Starting utilization of this outline
    try:
        start_area, instances, unknown = netlist_area(options.netlist, sizes)
    except OSError as error:
        faults.append(str(error))
    else:
        start = 100 * start_area / core_area
        print(f"synthesized instances {instances} area_um2 {start_area:.1f} start_utilization_pct {start:.2f}")
        for master in sorted(unknown)[:5]:
            faults.append(f"{options.netlist}: no LEF size for {master}")
        if instances == 0:
            faults.append(f"{options.netlist}: no instances read")
        elif abs(start - START_UTILIZATION_PCT) > START_TOLERANCE_PCT:
            faults.append(f"starting utilization {start:.2f}%, not {START_UTILIZATION_PCT}% "
                          f"within {START_TOLERANCE_PCT} point")

    for fault in faults:
        print(f"FAIL {fault}")
    print("SLVT and utilization check: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
