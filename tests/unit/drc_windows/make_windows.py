"""A small routed die and clips of its windows as sampled DRC runs leave them, good and broken."""

import os
import sys

import klayout.db as db

DIE = (50.0, 40.0)
PITCH = 10.0
MARGIN = 0.6
OUTLINE = (235, 0)
CELL_METAL = (19, 0)
WIRE = (20, 0)
VIA = (21, 0)


def make_layout():
    """Vias on a 0.2 um grid and short wires, all left of x = 39 um or below y = 19 um, and one wide
    cell shape in the top right window, so that this window holds no routing and the one below it
    holds nothing."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rlm")
    top.shapes(layout.layer(*OUTLINE)).insert(db.DBox(0, 0, *DIE))
    vias = top.shapes(layout.layer(*VIA))
    wires = top.shapes(layout.layer(*WIRE))
    for column in range(1, int(DIE[0] / 0.2) + 1):
        for row in range(1, int(DIE[1] / 0.2) + 1):
            x, y = column * 0.2, row * 0.2
            if x < 39 or y < 19:
                vias.insert(db.DBox(x - 0.05, y - 0.05, x, y))
                if column % 10 == 0 and row % 5 == 0 and 1.0 < x < DIE[0] - 1.0:
                    wires.insert(db.DBox(x - 1.0, y - 0.05, x + 1.0, y))
    top.shapes(layout.layer(*CELL_METAL)).insert(db.DBox(44.0, 34.0, 46.5, 35.0))
    return layout


def clip(layout, column, row, shift=0.0, drop=0, die=None):
    """The window's clip: every shape that touches it with its margin, whole, and the die's outline."""
    window = db.DBox(column * PITCH - MARGIN + shift, row * PITCH - MARGIN,
                     (column + 1) * PITCH + MARGIN + shift, (row + 1) * PITCH + MARGIN)
    result = db.Layout()
    result.dbu = layout.dbu
    cell = result.create_cell("rlm")
    source = layout.top_cell()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        target = cell.shapes(result.layer(info))
        if (info.layer, info.datatype) == OUTLINE:
            target.insert(db.DBox(0, 0, *(die or DIE)))
            continue
        kept = 0
        for shape in source.shapes(index).each_touching(window.to_itype(layout.dbu)):
            kept += 1
            if info.layer == VIA[0] and kept <= drop:
                continue
            target.insert(shape)
    return result


def write_run(folder, windows, **options):
    os.makedirs(os.path.join(folder, "drc"), exist_ok=True)
    for number, (column, row) in enumerate(windows):
        clip(LAYOUT, column, row, **options).write(os.path.join(folder, "drc", f"window{number}.gds"))


out = sys.argv[1]
LAYOUT = make_layout()
LAYOUT.write(os.path.join(out, "layout.gds"))

# Good draws, overlapping in one window
write_run(os.path.join(out, "draw_a"), [(1, 1), (2, 1), (3, 2), (4, 3)])
write_run(os.path.join(out, "draw_b"), [(2, 1), (1, 2)])

# Broken draws
write_run(os.path.join(out, "unreadable"), [(1, 1)])
with open(os.path.join(out, "unreadable", "drc", "window1.gds"), "w") as text:
    text.write("not a GDS file\n")
os.makedirs(os.path.join(out, "empty", "drc"), exist_ok=True)
write_run(os.path.join(out, "off_grid"), [(2, 2)], shift=5.0)
write_run(os.path.join(out, "missing_shape"), [(2, 2)], drop=1)
write_run(os.path.join(out, "other_die"), [(2, 2)], die=(60.0, 40.0))
