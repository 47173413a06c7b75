#!/usr/bin/env python3
"""Holds a placed rlm DEF to the floorplan and scan targets; exits 1 on a violation."""

import argparse
import glob
import os
import re
import sys

UTILIZATION_START = 63.0
UTILIZATION_PLACED_MAX = 75.0
ASPECT = 6 / 5
NOTCH_WIDTH = 0.35
NOTCH_HEIGHT = 0.40
HALO_UM = 2.0
CHANNEL_MIN_UM = 10.0
SIGNAL_TOP_LAYER = 7
GRID_LAYERS = ("M8", "M9")
EDGE_TOLERANCE_UM = 0.5
SLVT_SHARE_MAX = 35.0
START_TOLERANCE_POINTS = 1.0
OUTLINE_FIGURES = ("width", "height", "notch_width", "notch_height", "margin")
INSTANCE = re.compile(r"^\s*(\w+)\s+\S+\s+\($")
SPARE_PREFIX = "spare_"

# Pin sides by port name
SIDES = [
    (re.compile(r"est_"), "notch_west"),
    (re.compile(r"cov_"), "notch_south"),
    (re.compile(r"(ind_|ring_|clk$|rst_n$)"), "south"),
    (re.compile(r"(tap_|scan_|tck$|trst_n$)"), "west"),
]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": [], "pins": [], "special_layers": {}, "die": [], "rows": []}
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] == "ROW" and section is None:
                design["rows"].append((float(words[3]), float(words[4])))
            elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS"):
                section = words[0]
                statement = ""
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    store(design, section, statement)
                    statement = ""
    return design


def store(design, section, statement):
    words = statement.split()
    if section == "COMPONENTS" and words[0] == "-":
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if place:
            design["components"].append({
                "name": words[1].replace("\\", ""), "master": words[2],
                "x": float(place.group(2)), "y": float(place.group(3)), "orient": place.group(4),
            })
    elif section == "PINS" and words[0] == "-":
        layer = re.search(r"\+ LAYER (\w+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        design["pins"].append({
            "name": words[1], "supply": bool(re.search(r"\+ USE (POWER|GROUND)", statement)),
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) if place else None, "y": float(place.group(3)) if place else None,
        })
    elif section == "SPECIALNETS" and words[0] == "-":
        layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
        design["special_layers"].setdefault(words[1], set()).update(layers)


def signal_top_layers(flow_dir):
    found = []
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        with open(path) as script:
            for match in re.finditer(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)", script.read()):
                found.append((os.path.basename(path), int(match.group(2))))
    return found


def fixed_outline(flow_dir):
    """The outline's figures as the floorplan script sets them, in um."""
    figures = {}
    with open(os.path.join(flow_dir, "floorplan.tcl")) as script:
        for line in script:
            match = re.match(r"set (\w+) (-?[\d.]+)\s*$", line)
            if match and match.group(1) in OUTLINE_FIGURES:
                figures[match.group(1)] = float(match.group(2))
    return figures


def netlist_area(path, sizes):
    """Cell and macro area of a flat netlist, and the masters that have no LEF size."""
    area = 0.0
    instances = 0
    unknown = set()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) == "module":
                continue
            if match.group(1) in sizes:
                width, height = sizes[match.group(1)]
                area += width * height
                instances += 1
            else:
                unknown.add(match.group(1))
    return area, instances, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilization")
    options = parser.parse_args()

    lefs = glob.glob(os.path.join(options.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += [os.path.join(options.platform, "lef", name + ".lef")
             for name in ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x32")]
    sizes = read_lef_sizes(lefs)
    design = read_def(options.def_path)
    unit = design["units"]
    faults = []
    figures = {}

    # Outline: six vertices, 6:5, notch at the north-east corner
    die = [(x / unit, y / unit) for x, y in design["die"]]
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    inner = [(x, y) for x, y in die if 0 < x < width and 0 < y < height]
    if len(die) != 6 or len(inner) != 1:
        faults.append(f"outline has {len(die)} vertices and {len(inner)} inner corners, not an L")
        corner_x, corner_y = width, height
    else:
        corner_x, corner_y = inner[0]
    notch_width = width - corner_x
    notch_height = height - corner_y
    figures.update(die_width_um=width, die_height_um=height, notch_width_um=notch_width,
                   notch_height_um=notch_height)
    if abs(width / height - ASPECT) > 0.01 * ASPECT:
        faults.append(f"aspect {width / height:.3f}, not 6:5")
    if abs(notch_width / width - NOTCH_WIDTH) > 0.01 or abs(notch_height / height - NOTCH_HEIGHT) > 0.01:
        faults.append(f"notch {notch_width / width:.3f} W x {notch_height / height:.3f} H, not 0.35 x 0.40")

    # Core of the L, one margin inside the die, as the rows show it
    cells = design["components"]
    margin = min(row[0] for row in design["rows"]) / unit if design["rows"] else 0.0
    if not design["rows"]:
        faults.append("no ROW statements, so the core margin is unknown")
    core_area = (width - 2 * margin) * (height - 2 * margin) - notch_width * notch_height

    # Outline against the fixed figures of the floorplan script
    try:
        fixed = fixed_outline(options.flow)
    except OSError as error:
        fixed = {}
        faults.append(f"no fixed outline: {error}")
    built = {"width": width, "height": height, "notch_width": notch_width, "notch_height": notch_height,
             "margin": margin}
    for name in OUTLINE_FIGURES:
        if name not in fixed:
            faults.append(f"floorplan.tcl sets no fixed {name}")
        elif abs(fixed[name] - built[name]) > 0.5 / unit:
            faults.append(f"{name} {built[name]:.3f} um differs from the fixed {fixed[name]:.3f} um")
    if len(fixed) == len(OUTLINE_FIGURES):
        fixed_core_area = (fixed["width"] - 2 * fixed["margin"]) * (fixed["height"] - 2 * fixed["margin"]) \
            - fixed["notch_width"] * fixed["notch_height"]
    else:
        fixed_core_area = core_area

    def inside_l(left, bottom, right, top):
        in_box = left >= margin - 1e-3 and bottom >= margin - 1e-3 and right <= width - margin + 1e-3 \
            and top <= height - margin + 1e-3
        in_notch = right > corner_x - margin + 1e-3 and top > corner_y - margin + 1e-3
        return in_box and not in_notch

    # Macros: inside the L, R0 or MY, pins facing a channel of 10 um, halo clear of cells
    macros = []
    cell_area = 0.0
    macro_area = 0.0
    for cell in cells:
        if cell["master"] not in sizes:
            faults.append(f"{cell['name']}: no LEF size for {cell['master']}")
            continue
        cell_width, cell_height = sizes[cell["master"]]
        cell["box"] = (cell["x"] / unit, cell["y"] / unit, cell["x"] / unit + cell_width, cell["y"] / unit + cell_height)
        if cell["master"].startswith("fakeram"):
            macros.append(cell)
            macro_area += cell_width * cell_height
        else:
            # Spare cells count here, as they take row space (about 1% of the cell area). The starting
            # utilization reads the synthesized netlist, which holds none.
            cell_area += cell_width * cell_height
    figures.update(core_area_um2=core_area, cell_area_um2=cell_area, macro_area_um2=macro_area,
                   utilization_pct=100 * (cell_area + macro_area) / core_area, macros=len(macros))
    if len(macros) != 18:
        faults.append(f"{len(macros)} macros, not 18")
    if figures["utilization_pct"] > UTILIZATION_PLACED_MAX:
        faults.append(f"placed utilization {figures['utilization_pct']:.1f}% over {UTILIZATION_PLACED_MAX}%")

    for macro in macros:
        name = macro["name"]
        left, bottom, right, top = macro["box"]
        if macro["orient"] not in ("N", "FN"):
            faults.append(f"{name}: orientation {macro['orient']}, only R0 (N) or MY (FN) allowed")
            continue
        if not inside_l(left, bottom, right, top):
            faults.append(f"{name}: outside the core of the L")
        for other in macros:
            if other is not macro:
                o_left, o_bottom, o_right, o_top = other["box"]
                if left < o_right - 1e-3 and o_left < right - 1e-3 and bottom < o_top - 1e-3 and o_bottom < top - 1e-3:
                    faults.append(f"{name}: overlaps {other['name']}")

        # Pins on the left edge in R0, on the right edge in MY
        if macro["orient"] == "N":
            gap = left - margin
            for other in macros:
                o_left, o_bottom, o_right, o_top = other["box"]
                if o_right <= left + 1e-3 and o_bottom < top and bottom < o_top:
                    gap = min(gap, left - o_right)
        else:
            edge = width - margin if top <= corner_y - margin + 1e-3 else corner_x - margin
            gap = edge - right
            for other in macros:
                o_left, o_bottom, o_right, o_top = other["box"]
                if o_left >= right - 1e-3 and o_bottom < top and bottom < o_top:
                    gap = min(gap, o_left - right)
        if gap < CHANNEL_MIN_UM - 1e-3:
            faults.append(f"{name}: pin channel {gap:.2f} um, under {CHANNEL_MIN_UM} um")

    crowded = 0
    for cell in cells:
        if "box" not in cell or cell in macros:
            continue
        left, bottom, right, top = cell["box"]
        for macro in macros:
            m_left, m_bottom, m_right, m_top = macro["box"]
            if left < m_right + HALO_UM - 1e-3 and m_left - HALO_UM + 1e-3 < right \
                    and bottom < m_top + HALO_UM - 1e-3 and m_bottom - HALO_UM + 1e-3 < top:
                crowded += 1
                if crowded <= 5:
                    faults.append(f"{cell['name']}: inside the {HALO_UM} um halo of {macro['name']}")
                break
    if crowded > 5:
        faults.append(f"{crowded - 5} more cells inside macro halos")

    # Pin sides
    for pin in design["pins"]:
        if pin["x"] is None:
            faults.append(f"pin {pin['name']}: not placed")
            continue
        x, y = pin["x"] / unit, pin["y"] / unit
        layer = int(pin["layer"][1:]) if pin["layer"] and pin["layer"][1:].isdigit() else 99
        if pin["supply"]:
            if pin["layer"] not in GRID_LAYERS:
                faults.append(f"pin {pin['name']}: supply pin on {pin['layer']}, not on the grid's top layers")
            continue
        if layer > SIGNAL_TOP_LAYER:
            faults.append(f"pin {pin['name']}: on {pin['layer']}, above M{SIGNAL_TOP_LAYER}")
        side = next((wanted for pattern, wanted in SIDES if pattern.match(pin["name"])), None)
        if side is None:
            continue
        near = {
            "west": x < EDGE_TOLERANCE_UM,
            "south": y < EDGE_TOLERANCE_UM,
            "notch_west": abs(x - corner_x) < EDGE_TOLERANCE_UM and y > corner_y,
            "notch_south": abs(y - corner_y) < EDGE_TOLERANCE_UM and x > corner_x,
        }[side]
        if not near:
            faults.append(f"pin {pin['name']}: at ({x:.2f}, {y:.2f}), not on the {side.replace('_', ' ')} edge")

    # Routing layers and grid
    for script, top in signal_top_layers(options.flow):
        if top > SIGNAL_TOP_LAYER:
            faults.append(f"{script}: signals routed up to M{top}")
    if not signal_top_layers(options.flow):
        faults.append("no set_routing_layers -signal in the flow scripts")
    for net in ("VDD", "VSS"):
        layers = design["special_layers"].get(net, set())
        for layer in GRID_LAYERS:
            if layer not in layers:
                faults.append(f"{net}: no straps on {layer}")

    # Scan flops, spares aside
    spares = [cell for cell in cells if cell["name"].startswith(SPARE_PREFIX)]
    design_cells = [cell for cell in cells if not cell["name"].startswith(SPARE_PREFIX)]
    scan = sum(1 for cell in design_cells if cell["master"].startswith("SDF"))
    plain = [cell["name"] for cell in design_cells
             if cell["master"].startswith("DFF") and not cell["name"].startswith("u_tap.")]
    figures.update(scan_flops=scan, plain_flops_outside_tap=len(plain), spare_cells=len(spares),
                   spare_flops=sum(1 for cell in spares if cell["master"].startswith(("SDF", "DFF"))))
    if scan == 0:
        faults.append("no scan flops")
    for name in plain[:5]:
        faults.append(f"{name}: plain flop outside the TAP")

    # SLVT share of the cells, taps and fill aside
    # Spares are left out too, because their LVT cells would dilute the share of the cells in use.
    logic = [cell for cell in design_cells if not cell["master"].startswith(("fakeram", "TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for cell in logic if cell["master"].endswith("_SL"))
    figures["slvt_share_pct"] = 100 * slvt / max(len(logic), 1)
    if figures["slvt_share_pct"] > SLVT_SHARE_MAX:
        faults.append(f"SLVT holds {figures['slvt_share_pct']:.1f}% of the cells, over {SLVT_SHARE_MAX}%")

    # Starting utilization: the synthesized netlist in the L core of the fixed outline
    area, instances, unknown = netlist_area(options.netlist, sizes)
    figures.update(fixed_core_area_um2=fixed_core_area, synthesized_area_um2=area,
                   start_utilization_pct=100 * area / fixed_core_area)
    if instances == 0:
        faults.append(f"{options.netlist}: no cell instances")
    for master in sorted(unknown)[:5]:
        faults.append(f"{options.netlist}: no LEF size for {master}")
    if abs(figures["start_utilization_pct"] - UTILIZATION_START) > START_TOLERANCE_POINTS:
        faults.append(f"starting utilization {figures['start_utilization_pct']:.2f}% of the fixed L core, "
                      f"more than {START_TOLERANCE_POINTS:.0f} point from {UTILIZATION_START}%")

    for key, value in figures.items():
        if key.endswith("_um"):
            print(f"{key} {value:.3f}")
        elif key.endswith("_pct"):
            print(f"{key} {value:.2f}")
        else:
            print(f"{key} {value:.1f}" if isinstance(value, float) else f"{key} {value}")
    for fault in faults:
        print(f"FAIL {fault}")
    print("floorplan check: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
