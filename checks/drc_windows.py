#!/usr/bin/env python3
"""Which windows of the die each sampled DRC run checked, and how many their union covers."""

import argparse
import bisect
import collections
import glob
import os
import re
import sys

import klayout.db as db

# M2 to M9 and V1 to V8 of the ASAP7 layer map, drawn and pin shapes. The window clips keep a cell
# whole where it touches the window, so the cells' own layers (M1 and V0 among them) reach past the
# window and are left out.
ROUTING_LAYERS = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90}
ROUTING_DATATYPES = {0, 251}
WIDTH_TOLERANCE_UM = 0.02
CLUSTER_UM = 1.0
MULTIPLE_TOLERANCE = 0.05


class Fault(Exception):
    pass


def routing_shapes(layout, cell, box=None):
    """Distinct (layer, box) of the routing layers, flattened, touching box if given. The clips
    draw pins as metal, so a pin and a wire of equal box are one shape."""
    shapes = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in ROUTING_LAYERS or info.datatype not in ROUTING_DATATYPES:
            continue
        if box is None:
            iterator = cell.begin_shapes_rec(index)
        else:
            iterator = cell.begin_shapes_rec_touching(index, box)
        while not iterator.at_end():
            if not iterator.shape().is_text():
                bounds = iterator.shape().bbox().transformed(iterator.trans())
                shapes.add((info.layer, bounds.left, bounds.bottom, bounds.right, bounds.top))
            iterator.next()
    return shapes


def other_bounds(layout, cell, die):
    """Bounding box of every shape but the die's outline, for a clip with no routing."""
    bounds = db.Box()
    for index in layout.layer_indexes():
        iterator = cell.begin_shapes_rec(index)
        while not iterator.at_end():
            box = iterator.shape().bbox().transformed(iterator.trans())
            iterator.next()
            if box != die:
                bounds += box
    return bounds


def holds_layout(layout, cell, box, die):
    """Whether any shape of the layout but the die's outline touches box."""
    for index in layout.layer_indexes():
        iterator = cell.begin_shapes_rec_touching(index, box)
        while not iterator.at_end():
            if iterator.shape().bbox().transformed(iterator.trans()) != die:
                return True
            iterator.next()
    return False


def window_number(path):
    return int(re.search(r"window(\d+)\.gds$", path).group(1))


def read_window(path, die, units):
    """A clip's routing shapes and the tightest box that each of them touches (lowest right and top,
    highest left and bottom), or for a clip with no routing, the bounds of its other shapes."""
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Fault(f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Fault(f"{path} has {len(tops)} top cells")
    if abs(layout.dbu - units) > 1e-12:
        raise Fault(f"{path} has a database unit of {layout.dbu} um, the layout {units} um")
    if tops[0].bbox() != die:
        raise Fault(f"{path} spans {tops[0].bbox()}, not the die {die}")
    shapes = routing_shapes(layout, tops[0])
    if not shapes:
        bounds = other_bounds(layout, tops[0], die)
        if bounds.empty():
            raise Fault(f"{path} holds nothing but the die's outline")
        return shapes, None, bounds
    extent = (min(shape[3] for shape in shapes), max(shape[1] for shape in shapes),
              min(shape[4] for shape in shapes), max(shape[2] for shape in shapes))
    return shapes, extent, None


def read_runs(folders, die, units):
    windows = []
    for folder in folders:
        paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")), key=window_number)
        if not paths:
            raise Fault(f"{folder} has no drc/window*.gds")
        for path in paths:
            shapes, extent, bounds = read_window(path, die, units)
            windows.append({"run": folder, "path": path, "shapes": shapes, "extent": extent, "bounds": bounds})
    return windows


def find_axis(spans, size, axis):
    """Pitch of the grid on one axis from the windows of the common width: their lower edges fall
    in clusters a whole number of pitches apart, and the die holds a whole number of pitches."""
    widths = collections.Counter(round(high - low, 2) for low, high in spans if high > low)
    if not widths:
        raise Fault(f"no window spans anything in {axis}")
    common = widths.most_common(1)[0][0]
    lows = sorted(low for low, high in spans if abs(high - low - common) <= WIDTH_TOLERANCE_UM)
    starts = lows[:1]
    for previous, low in zip(lows, lows[1:]):
        if low - previous > CLUSTER_UM:
            starts.append(low)
    steps = [later - earlier for earlier, later in zip(starts, starts[1:])]
    if not steps:
        raise Fault(f"the windows of width {common} um in {axis} start at one place, too few to find the grid")
    count = round(size / min(steps))
    pitch = size / count
    for step in steps:
        if abs(step / pitch - round(step / pitch)) > MULTIPLE_TOLERANCE:
            raise Fault(f"windows in {axis} start {step:.3f} um apart, not a multiple of {pitch:.4f} um "
                        f"({count} windows across {size:.3f} um)")
    return count, pitch, common


def edges(count, size):
    return [round(index * size / count) for index in range(count + 1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="output folders of sign-off runs with drc/window*.gds")
    parser.add_argument("--layout", required=True, help="the GDS of the whole block that the runs checked")
    parser.add_argument("--windows", type=int, help="number of windows that the die's grid must have")
    parser.add_argument("--list", help="write each window's run, file, column and row to this file")
    options = parser.parse_args()

    try:
        layout = db.Layout()
        try:
            layout.read(options.layout)
        except RuntimeError as error:
            raise Fault(f"{options.layout} cannot be read: {error}")
        if len(layout.top_cells()) != 1:
            raise Fault(f"{options.layout} has {len(layout.top_cells())} top cells")
        top = layout.top_cells()[0]
        die = top.bbox()
        units = layout.dbu
        windows = read_runs(options.runs, die, units)

        # Grid from the windows with routing
        routed = [window for window in windows if window["extent"] is not None]
        columns, pitch_x, width = find_axis([(w["extent"][0] * units, w["extent"][1] * units) for w in routed],
                                            die.width() * units, "x")
        rows, pitch_y, height = find_axis([(w["extent"][2] * units, w["extent"][3] * units) for w in routed],
                                          die.height() * units, "y")
        edges_x = [die.left + edge for edge in edges(columns, die.width())]
        edges_y = [die.bottom + edge for edge in edges(rows, die.height())]
        if options.windows is not None and columns * rows != options.windows:
            raise Fault(f"the grid has {columns} x {rows} = {columns * rows} windows, not {options.windows}")
    except Fault as fault:
        print(f"FAIL {fault}")
        print("drc windows: FAIL")
        return 1

    # Margin of the clips: the farthest that a routing shape reaches past the window it lies in
    margin = 0
    for window in routed:
        right, left, top_edge, bottom = window["extent"]
        column = min(max(bisect.bisect_right(edges_x, (right + left) / 2) - 1, 0), columns - 1)
        row = min(max(bisect.bisect_right(edges_y, (top_edge + bottom) / 2) - 1, 0), rows - 1)
        margin = max(margin, edges_x[column] - right, left - edges_x[column + 1],
                     edges_y[row] - top_edge, bottom - edges_y[row + 1])
    if margin * units > min(pitch_x, pitch_y) / 4:
        print(f"FAIL the clips reach {margin * units:.3f} um past their windows of {pitch_x:.4f} x {pitch_y:.4f} um")
        print("drc windows: FAIL")
        return 1
    print(f"grid: {columns} columns of {pitch_x:.4f} um and {rows} rows of {pitch_y:.4f} um on the die of "
          f"{die.width() * units:.3f} x {die.height() * units:.3f} um, {columns * rows} windows; "
          f"clips of {width:.2f} x {height:.2f} um, reaching {margin * units:.3f} um past each window")

    # Each clip against the layout's routing around every window that could hold it: the clip must
    # hold every routing shape that touches the window with its margin. Clips also draw the black-box
    # macros' pins from their LEF, which the layout's GDS does not have, so they may hold more.
    # A clip with routing lies within the margin of its window, and one without only touches it.
    faults = []
    extra = 0
    for window in windows:
        fits = []
        for column in range(columns):
            for row in range(rows):
                box = db.Box(edges_x[column] - margin, edges_y[row] - margin,
                             edges_x[column + 1] + margin, edges_y[row + 1] + margin)
                if window["extent"] is None:
                    fit = box.touches(window["bounds"])
                else:
                    right, left, top_edge, bottom = window["extent"]
                    fit = (right >= box.left and left <= box.right and top_edge >= box.bottom
                           and bottom <= box.top)
                if fit:
                    expected = routing_shapes(layout, top, box)
                    if expected <= window["shapes"]:
                        fits.append((column, row, len(window["shapes"] - expected)))
        window["place"] = fits[0][:2] if len(fits) == 1 else None
        if len(fits) == 1:
            extra += fits[0][2]
        else:
            faults.append(f"{window['path']} matches {len(fits)} windows of the grid {[fit[:2] for fit in fits]}")
    print(f"{extra} shapes of the clips are not in the layout's GDS")

    # Coverage by run
    union = set()
    print(f"{'run':40s} {'windows':>7s} {'distinct':>8s} {'new':>4s} {'union':>5s}")
    for run in options.runs:
        places = [w["place"] for w in windows if w["run"] == run and w["place"] is not None]
        new = set(places) - union
        union |= new
        print(f"{run:40s} {len(places):7d} {len(set(places)):8d} {len(new):4d} {len(union):5d}")
    print(f"union: {len(union)} of {columns * rows} windows")

    # Windows with nothing of the layout in them, such as those past an L-shaped outline
    empty = [(column, row) for column in range(columns) for row in range(rows)
             if not holds_layout(layout, top, db.Box(edges_x[column] - margin, edges_y[row] - margin,
                                                     edges_x[column + 1] + margin, edges_y[row + 1] + margin), die)]
    held = columns * rows - len(empty)
    print(f"{len(empty)} windows hold nothing of the layout; the union covers "
          f"{len(union - set(empty))} of the {held} that do")

    if options.list:
        with open(options.list, "w") as listing:
            listing.write("run\twindow\tcolumn\trow\n")
            for window in windows:
                column, row = window["place"] or ("-", "-")
                listing.write(f"{window['run']}\t{os.path.basename(window['path'])}\t{column}\t{row}\n")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"drc windows: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
