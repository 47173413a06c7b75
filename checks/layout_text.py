"""LEF sizes, DEF components and rows, and the area of the core polygon, read from the text."""

import glob
import os
import re

SRAM_MASTERS = ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x32")
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")


def platform_lefs(platform):
    paths = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    paths += [os.path.join(platform, "lef", name + ".lef") for name in SRAM_MASTERS]
    missing = [path for path in paths if not os.path.exists(path)]
    if missing or len(paths) < 4:
        raise FileNotFoundError(f"platform LEFs missing: {missing or platform}")
    return paths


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
    """Units, die polygon, rows and placed components of a DEF, in database units."""
    design = {"units": None, "die": [], "rows": [], "components": [], "unplaced": []}
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = list(zip(numbers[0::2], numbers[1::2]))
                elif words[0] == "ROW":
                    design["rows"].append(read_row(words))
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                store_component(design, statement)
                statement = ""
    if design["units"] is None or not design["die"] or not design["components"]:
        raise ValueError(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    if len(design["die"]) == 2:
        (left, bottom), (right, top) = design["die"]
        design["die"] = [(left, bottom), (left, top), (right, top), (right, bottom)]
    return design


def read_row(words):
    # ROW name site x y orient DO columns BY rows STEP dx dy ;
    x, y = float(words[3]), float(words[4])
    columns, rows = int(words[7]), int(words[9])
    step_x = float(words[11]) if len(words) > 11 else 0.0
    return {"x": x, "y": y, "columns": columns, "rows": rows, "step_x": step_x}


def store_component(design, statement):
    words = statement.split()
    if words[0] != "-":
        return
    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    component = {"name": words[1].replace("\\", ""), "master": words[2]}
    if place:
        component.update(x=float(place.group(2)), y=float(place.group(3)), orient=place.group(4))
        design["components"].append(component)
    else:
        design["unplaced"].append(component)


def polygon_area(points):
    area = 0.0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        area += x1 * y2 - x2 * y1
    return abs(area) / 2


def core_polygon(design):
    """The die polygon moved in by the margins that the rows leave on each side.

    Works for a rectangle or an L with its notch at the north-east corner, whose inner edges are
    moved in by the east and north margins."""
    die = design["die"]
    rows = design["rows"]
    if not rows:
        raise ValueError("no ROW statements, so the core is unknown")
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    levels = sorted({row["y"] for row in rows})
    row_height = min((upper - lower for lower, upper in zip(levels, levels[1:])), default=0.0)
    if row_height <= 0:
        raise ValueError("one row level only, so the row height is unknown")
    left = min(row["x"] for row in rows)
    bottom = min(row["y"] for row in rows)
    right = max(row["x"] + row["columns"] * row["step_x"] for row in rows)
    top = max(row["y"] for row in rows) + row_height
    inner = [(x, y) for x, y in die if 0 < x < width and 0 < y < height]
    if len(die) == 4 and not inner:
        return [(left, bottom), (left, top), (right, top), (right, bottom)]
    if len(die) != 6 or len(inner) != 1:
        raise ValueError(f"outline of {len(die)} vertices is neither a rectangle nor an L")
    corner_x, corner_y = inner[0]
    east_margin = width - right
    north_margin = height - top
    notch_x = corner_x - east_margin
    notch_y = corner_y - north_margin
    polygon = [(left, bottom), (left, top), (notch_x, top), (notch_x, notch_y), (right, notch_y), (right, bottom)]
    for row in rows:
        row_right = row["x"] + row["columns"] * row["step_x"]
        if row["y"] + row_height > notch_y + 1 and row_right > notch_x + 1:
            raise ValueError(f"a row at y {row['y']:.0f} reaches into the notch, so the core is not an L")
    return polygon
