#!/usr/bin/env python3
"""Read the hand-off views back as chip integration would, and compare their ports and outline."""

import argparse
import collections
import os
import re
import shlex
import subprocess
import sys

import klayout.db as db

MODES = ("func", "bist", "shift", "capture")
CORNERS = ("SS", "TT", "FF")
SUPPLIES = {"VDD", "VSS"}
TIMEOUT_S = 900

# Warnings that a clean read gives, each with its reason. Any other warning of the layout tool, and
# every error, is a read error.
EXPECTED_WARNINGS = {
    "LPN-0068": "the netlist is linked from Liberty alone for timing, as the timer needs no LEF",
    "STA-9716": "the model's constant outputs (ind_data[7:4]) have no timing arc",
}


def fail(message):
    print(f"FAIL {message}")
    return 1


def outline_region(points):
    return db.Region(db.Polygon([db.Point(x, y) for x, y in points]))


# Views as text

def read_def(path):
    """Die outline, units and pins (name: direction, use, shapes by layer) of the DEF."""
    pins = {}
    units = outline = declared = None
    section = False
    pin = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                outline = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            elif line.startswith("PINS "):
                declared = int(line.split()[1])
                section = True
            elif line.startswith("END PINS"):
                break
            elif section:
                words = line.split()
                if words[:1] == ["-"]:
                    direction = re.search(r"\+ DIRECTION (\w+)", line)
                    use = re.search(r"\+ USE (\w+)", line)
                    pin = pins.setdefault(words[1], {"direction": direction.group(1) if direction else "",
                                                     "use": use.group(1) if use else "SIGNAL",
                                                     "offsets": [], "shapes": []})
                elif "+ LAYER" in line:
                    layer = re.search(r"\+ LAYER (\S+)", line).group(1)
                    x1, y1, x2, y2 = (int(value) for value in re.findall(r"-?\d+", line.split(layer, 1)[1])[:4])
                    pin["offsets"].append((layer, x1, y1, x2, y2))
                elif "+ FIXED" in line or "+ PLACED" in line:
                    match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                    x, y, orientation = int(match.group(1)), int(match.group(2)), match.group(3)
                    if orientation != "N":
                        raise ValueError(f"{path}: pin {words[1] if words else ''} has orientation {orientation}")
                    pin["shapes"] += [(layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in pin["offsets"]]
                    pin["offsets"] = []
    if units is None or outline is None or declared is None:
        raise ValueError(f"{path}: no units, DIEAREA or PINS section")
    if declared != len(pins):
        raise ValueError(f"{path}: PINS declares {declared} pins and lists {len(pins)}")
    if len(outline) == 2:
        (x1, y1), (x2, y2) = outline
        outline = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    return units, outline, pins


def read_lef(path, units):
    """Macro name, size, pins and obstructions (layer: polygons) of the abstract, in DEF units."""
    with open(path) as source:
        text = source.read()
    macro = re.search(r"^MACRO (\S+)$(.*?)^END \1$", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")

    def scaled(words):
        return [round(float(word) * units) for word in words]

    pins = {}
    for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+) ;", pin_body)
        use = re.search(r"USE (\w+) ;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *scaled(words[1:5])))
            elif words[:1] == ["POLYGON"]:
                raise ValueError(f"{path}: pin {name} has a polygon, which the check does not read")
        pins[name] = {"direction": direction.group(1) if direction else "",
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstructions = collections.defaultdict(db.Region)
    blocks = re.findall(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    for block in blocks:
        layer = None
        for line in block.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x1, y1, x2, y2 = scaled(words[1:5])
                obstructions[layer].insert(db.Box(x1, y1, x2, y2))
            elif words[:1] == ["POLYGON"]:
                values = scaled(words[1:])
                obstructions[layer].insert(db.Polygon([db.Point(x, y) for x, y in zip(values[::2], values[1::2])]))
            elif words:
                raise ValueError(f"{path}: unread line in OBS: {line.strip()}")
    return {"name": macro.group(1), "size": scaled(size.groups()), "pins": pins,
            "obstructions": {layer: region.merged() for layer, region in obstructions.items()}}


def read_liberty(path):
    """Cell name, pins with their directions, supply pins, and the figures of a few arcs."""
    with open(path) as source:
        text = source.read()
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells")
    # Bus groups hold their bits as pin groups, which are read one by one.
    pins = {}
    arcs = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"^    pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        pins[name] = direction.group(1) if direction else ""
        for timing in re.findall(r"timing\s*\(\s*\)\s*\{(.*?)\n      \}", body, re.S):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            table = re.search(r"(?:cell_rise|rise_constraint)\s*\([^)]*\)\s*\{\s*values\(\"([-\d.]+)", timing)
            if kind and table:
                arcs.setdefault((name, kind.group(1)), float(table.group(1)))
    if not arcs:
        raise ValueError(f"{path}: no timing arcs read")
    supplies = set(re.findall(r"^\s*pg_pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M))
    return {"cell": cells[0], "pins": pins, "supplies": supplies, "arcs": arcs}


def read_verilog(path, module):
    """Ports (bit: direction) and instance names of the module."""
    ports = {}
    instances = set()
    inside = False
    with open(path) as lines:
        for line in lines:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            if line.strip().startswith("endmodule"):
                break
            declaration = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", line)
            if declaration:
                kind, high, low, name = declaration.groups()
                if high is None:
                    ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = kind
                continue
            instance = re.match(r"\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if instance and not line.lstrip().startswith(("assign", "wire")):
                instances.add(instance.group(1).lstrip("\\"))
    if not inside:
        raise ValueError(f"{path}: no module {module}")
    return ports, instances


def read_spef_ports(path):
    ports = {}
    names = {}
    section = False
    with open(path) as lines:
        for line in lines:
            match = re.match(r"(\*\d+) (\S+)$", line)
            if match and not section:
                names[match.group(1)] = match.group(2)
                continue
            if line.startswith("*PORTS"):
                section = True
                continue
            if section:
                words = line.split()
                if not words:
                    continue
                if words[0].startswith("*") and not re.match(r"\*\d+$", words[0]) or len(words) < 2:
                    break
                ports[names.get(words[0], words[0]).replace("\\", "")] = words[1]
            elif line.startswith("*D_NET"):
                break
    if not ports:
        raise ValueError(f"{path}: no *PORTS section")
    return ports


def read_gds_labels(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise ValueError(f"{path}: no cell {top}")
    labels = set()
    for layer in layout.layer_indexes():
        for shape in cell.shapes(layer).each(db.Shapes.STexts):
            labels.add(shape.text_string)
    box = cell.bbox()
    return labels, (box.left, box.bottom, box.right, box.top), layout.dbu


def read_chains(path):
    chains = collections.defaultdict(list)
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 6:
                raise ValueError(f"{path}:{number}: unread line {line.strip()!r}")
            chains[int(words[0])].append(words[2])
    return chains


# Comparisons

def compare_ports(views):
    """Faults for ports that some views have and others lack, or give another direction."""
    direction_words = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT", "I": "INPUT", "O": "OUTPUT",
                       "B": "INOUT"}
    faults = []
    every = sorted(set().union(*(set(ports) for ports in views.values())))
    for port in every:
        missing = [name for name, ports in views.items() if port not in ports]
        if missing:
            having = [name for name in views if name not in missing]
            faults.append(f"port {port} is in {', '.join(having)} and not in {', '.join(missing)}")
            continue
        directions = {name: direction_words.get(ports[port], ports[port].upper()) for name, ports in views.items()
                      if ports[port] is not None}
        if len(set(directions.values())) > 1:
            faults.append(f"port {port} has directions {directions}")
    return faults


def on_outline(shape, points):
    _layer, x1, y1, x2, y2 = shape
    for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
        if ax == bx and ax in (x1, x2) and min(ay, by) <= y1 and y2 <= max(ay, by):
            return True
        if ay == by and ay in (y1, y2) and min(ax, bx) <= x1 and x2 <= max(ax, bx):
            return True
    return False


def notch(points):
    """The notch as a box: the outline's bounding box less the outline, which must be one rectangle."""
    region = outline_region(points)
    rest = db.Region(region.bbox()) - region
    boxes = list(rest.each_merged())
    if len(boxes) != 1 or not boxes[0].is_box():
        return None
    return boxes[0].bbox()


def run_tool(command, environment, log_path):
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return None, f"ran past {TIMEOUT_S} s"
    with open(log_path) as log:
        text = log.read()
    errors = [line for line in text.splitlines() if re.match(r"\s*(\[ERROR|Error)", line)]
    warnings = [line for line in text.splitlines() if re.match(r"\s*(\[WARNING|Warning)", line)]
    unexpected = [line for line in warnings if not any(key in line for key in EXPECTED_WARNINGS)]
    problems = errors + unexpected
    if result.returncode != 0 and not problems:
        problems.append(f"exit {result.returncode}")
    return text, "; ".join(problems[:5])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="the hand-off folder")
    parser.add_argument("--tool", default=os.environ.get("LAYOUT"),
                        help="command that runs a layout Tcl script (default: $LAYOUT)")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--work", required=True, help="folder for the test top, logs and the technology copy")
    parser.add_argument("--no-timing", action="store_true",
                        help="read the views and the test top only, without the timing sessions")
    options = parser.parse_args()
    if not options.tool or not options.platform:
        return fail("no layout command or platform given")
    os.makedirs(options.work, exist_ok=True)
    views = options.views

    # Files
    names = ["rlm.odb", "rlm.def", "rlm.gds", "rlm.lef", "rlm.v", "rlm.pg.v", "rlm.spef", "rlm_scan_chains.txt"]
    names += [f"rlm_{corner.lower()}.lib" for corner in CORNERS]
    names += [f"rlm_{mode}_{corner.lower()}.sdc" for mode in MODES for corner in CORNERS]
    missing = [name for name in names if not os.path.isfile(os.path.join(views, name))
               or os.path.getsize(os.path.join(views, name)) == 0]
    if missing:
        return fail(f"views missing or empty in {views}: {', '.join(missing)}")

    def path(name):
        return os.path.join(views, name)

    faults = []
    try:
        units, outline, def_pins = read_def(path("rlm.def"))
        lef = read_lef(path("rlm.lef"), units)
        liberties = {corner: read_liberty(path(f"rlm_{corner.lower()}.lib")) for corner in CORNERS}
        netlist_ports, netlist_instances = read_verilog(path("rlm.v"), "rlm")
        power_ports, power_instances = read_verilog(path("rlm.pg.v"), "rlm")
        spef_ports = read_spef_ports(path("rlm.spef"))
        gds_labels, gds_box, gds_unit = read_gds_labels(path("rlm.gds"), "rlm")
        chains = read_chains(path("rlm_scan_chains.txt"))
    except (OSError, ValueError, RuntimeError) as error:
        return fail(f"read error: {error}")

    # Ports of every view
    def signals(pins):
        return {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}

    def supplies(pins):
        return {name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}

    port_views = {"DEF": signals(def_pins), "LEF": signals(lef["pins"]),
                  "rlm.v": netlist_ports,
                  "rlm.pg.v": {name: kind for name, kind in power_ports.items() if name not in SUPPLIES},
                  "SPEF": spef_ports,
                  "GDS": {label: None for label in gds_labels if label not in SUPPLIES}}
    for corner, liberty in liberties.items():
        port_views[f"rlm_{corner.lower()}.lib"] = liberty["pins"]
    faults += compare_ports(port_views)
    supply_views = {"DEF": supplies(def_pins), "LEF": supplies(lef["pins"]),
                    "rlm.pg.v": set(power_ports) & SUPPLIES, "GDS": gds_labels & SUPPLIES}
    for corner, liberty in liberties.items():
        supply_views[f"rlm_{corner.lower()}.lib"] = liberty["supplies"]
    for name, found in supply_views.items():
        if found != SUPPLIES:
            faults.append(f"supply pins of {name} are {sorted(found)}, not {sorted(SUPPLIES)}")
    if set(netlist_ports) & SUPPLIES:
        faults.append("rlm.v has supply ports")
    if netlist_instances != power_instances:
        faults.append(f"rlm.v and rlm.pg.v differ in {len(netlist_instances ^ power_instances)} instances")
    if lef["name"] != "rlm" or any(liberty["cell"] != "rlm" for liberty in liberties.values()):
        faults.append("the LEF macro or a Liberty cell is not named rlm")

    # Outline, obstructions and pin shapes
    die = outline_region(outline)
    box = die.bbox()
    if lef["size"] != [box.width(), box.height()] or (box.left, box.bottom) != (0, 0):
        faults.append(f"LEF SIZE {lef['size'][0] / units} x {lef['size'][1] / units} um differs from the die, "
                      f"{box.width() / units} x {box.height() / units} um")
    gds_edges = [round(value * gds_unit * units) for value in gds_box]
    if gds_edges != [box.left, box.bottom, box.right, box.top]:
        faults.append(f"the GDS spans {gds_edges} and the die {[box.left, box.bottom, box.right, box.top]} (DEF units)")
    expected_obstructions = ["OVERLAP"] + [f"M{level}" for level in range(1, 8)]
    for layer in expected_obstructions:
        region = lef["obstructions"].get(layer)
        if region is None:
            faults.append(f"the LEF has no obstruction on {layer}")
        elif not (region ^ die).is_empty():
            faults.append(f"the LEF's obstruction on {layer} is not the die's outline")
    inner = notch(outline)
    if inner is None:
        faults.append("the outline has no single rectangular notch")
    for name, pin in def_pins.items():
        lef_pin = lef["pins"].get(name)
        if lef_pin is None:
            continue
        if sorted(pin["shapes"]) != sorted(lef_pin["shapes"]):
            faults.append(f"pin {name} has other shapes in the LEF than in the DEF")
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for shape in lef_pin["shapes"]:
            if not on_outline(shape, outline):
                faults.append(f"pin {name} on {shape[0]} is not on the outline")
            elif inner is not None and name.startswith(("est_", "cov_")):
                _layer, x1, y1, x2, y2 = shape
                if not (x2 == inner.left and inner.bottom <= y1 or y2 == inner.bottom and inner.left <= x1):
                    faults.append(f"pin {name} is not on an edge of the notch")

    # Chain order against the netlist
    scan_inputs = sorted(name for name in netlist_ports if name.startswith("scan_in["))
    if len(chains) != len(scan_inputs):
        faults.append(f"{len(chains)} chains in the order file and {len(scan_inputs)} scan inputs")
    absent = [flop for chain in chains.values() for flop in chain if flop not in netlist_instances]
    if absent:
        faults.append(f"{len(absent)} flops of the chain order file are not in rlm.v, first {absent[0]}")

    print(f"readback: {len(port_views['DEF'])} signal ports in {len(port_views)} views and {len(SUPPLIES)} supply "
          f"ports in {len(supply_views)} views compared")
    print(f"readback: die {box.width() / units} x {box.height() / units} um, outline of {len(outline)} vertices, "
          f"LEF obstructions on {', '.join(sorted(lef['obstructions']))}")
    print(f"readback: {len(chains)} chains of {min(map(len, chains.values()))} to "
          f"{max(map(len, chains.values()))} flops, {len(netlist_instances)} instances in the netlist")
    if faults:
        for fault in faults[:40]:
            print(f"readback fault: {fault}")
        return fail(f"{len(faults)} faults in the views; the test top and the timing were not run")

    # Test top
    # Each Liberty and the LEF stand for the block in a top that connects every port to its own.
    buses = collections.OrderedDict()
    for name, direction in sorted(port_views["DEF"].items()):
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, [direction.lower(), []])[1].append(bit)
    top_path = os.path.join(options.work, "handoff_top.v")
    with open(top_path, "w") as top:
        top.write("// Test top for the hand-off read-back, written by checks/handoff_readback.py\n")
        top.write(f"module handoff_top ({', '.join(buses)});\n")
        for base, (direction, bits) in buses.items():
            width = "" if bits == [None] else f"[{max(bits)}:{min(bits)}] "
            top.write(f"  {direction} {width}{base};\n")
        connections = ",\n    ".join(f".{base}({base})" for base in buses)
        top.write(f"  rlm u_rlm (\n    {connections});\nendmodule\n")

    # The kit's technology LEF leaves its OVERLAP layer commented out. The copy enables it, as an
    # integrator must to read the L's outline.
    kit_tech = os.path.join(options.platform, "lef/asap7_tech_1x_201209.lef")
    tech_path = os.path.join(options.work, "tech_overlap.lef")
    with open(kit_tech) as source:
        tech = source.read()
    enabled = re.sub(r"^#(LAYER OVERLAP\n)#(\s+TYPE OVERLAP ;\n)#(END OVERLAP)", r"\1\2\3", tech, flags=re.M)
    if enabled == tech and not re.search(r"^LAYER OVERLAP", tech, re.M):
        return fail(f"{kit_tech} has no OVERLAP layer to enable")
    with open(tech_path, "w") as target:
        target.write(enabled)

    command = shlex.split(options.tool) + ["checks/handoff_readback.tcl"]
    environment = dict(os.environ, READBACK_VIEWS=os.path.abspath(views), PLATFORM_DIR=options.platform,
                       READBACK_TECH=os.path.abspath(tech_path), READBACK_TOP=os.path.abspath(top_path),
                       READBACK_NOTCH=f"{inner.center().x / units} {inner.center().y / units}")
    failures = []
    for corner in CORNERS:
        log = os.path.join(options.work, f"top_{corner}.log")
        environment.update(READBACK_STEP="top", READBACK_CORNER=corner)
        text, problem = run_tool(command, environment, log)
        lines = [line for line in (text or "").splitlines() if line.startswith("readback")]
        print("\n".join(lines))
        if problem or any(line.startswith("readback fault") for line in lines) \
                or not any("stand-in placed" in line for line in lines):
            failures.append(f"test top at {corner}: {problem or 'see the faults above'} ({log})")

    # Liberty figures: clock-to-output and setup at the smallest slew and load of each table
    figures = [("clk", "min_clock_tree_path"), ("clk", "max_clock_tree_path"), ("ring_clk", "max_clock_tree_path"),
               ("tck", "max_clock_tree_path"), ("est_tdata[0]", "setup_rising"), ("est_tdata[0]", "hold_rising"),
               ("cov_tdata[0]", "setup_rising"), ("ind_ready", "setup_rising"), ("ind_data[0]", "rising_edge"),
               ("ind_valid", "rising_edge"), ("est_tready", "rising_edge"), ("ring_out_data[0]", "rising_edge"),
               ("tap_tdo", "falling_edge")]
    print("readback liberty: pin arc " + " ".join(CORNERS) + " (ps)")
    for pin, kind in figures:
        values = [liberties[corner]["arcs"].get((pin, kind)) for corner in CORNERS]
        print(f"readback liberty: {pin} {kind} " + " ".join("-" if value is None else f"{value:.1f}" for value in values))
    for corner in CORNERS:
        silent = sorted(pin for pin in liberties[corner]["pins"]
                        if not any(key[0] == pin for key in liberties[corner]["arcs"]))
        print(f"readback liberty: rlm_{corner.lower()}.lib pins without a timing arc: {' '.join(silent) or 'none'}")

    if options.no_timing:
        if failures:
            return fail("; ".join(failures))
        print("PASS views and test top read back; timing not run (--no-timing)")
        return 0

    # Netlist, SPEF and each SDC in the timer, a session for each mode and corner
    unconstrained = 0
    for corner in CORNERS:
        for mode in MODES:
            log = os.path.join(options.work, f"timing_{mode}_{corner}.log")
            environment.update(READBACK_STEP="timing", READBACK_CORNER=corner, READBACK_MODE=mode)
            text, problem = run_tool(command, environment, log)
            lines = [line for line in (text or "").splitlines() if line.startswith("readback")]
            summary = [line for line in lines if line.startswith("readback timing")]
            print("\n".join(line for line in lines if not line.startswith("readback unconstrained"))[:4000])
            opened = [line for line in lines if line.startswith("readback unconstrained")]
            unconstrained += len(opened)
            for line in opened[:10]:
                print(line)
            if opened:
                problem = f"{problem}; " if problem else ""
                problem += f"{len(opened)} unconstrained endpoints"
            elif not problem and not summary:
                problem = "no timing summary"
            elif not problem and any(line.startswith("readback fault") for line in lines):
                problem = "see the faults above"
            if problem:
                failures.append(f"timing of {mode} at {corner}: {problem} ({log})")

    if failures:
        for failure in failures:
            print(f"readback fault: {failure}")
        return fail(f"{len(failures)} read-back sessions failed, {unconstrained} unconstrained endpoints")
    print(f"PASS every view read back in {len(CORNERS)} test tops and {len(CORNERS) * len(MODES)} timing sessions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
