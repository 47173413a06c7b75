#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts."""

import argparse
import pathlib
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True, help="the ASAP7 platform folder")
    parser.add_argument("--top", default="rlm")
    parser.add_argument("--empty", default=r"fakeram.*",
                        help="cells that may stay empty: macros that the kit ships without a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    platform = pathlib.Path(args.platform).resolve()

    # Layer map and LEF views
    # The technology file's LEF paths count from the DEF's folder, so they are replaced by full
    # paths here. Without them the signal vias are lost with only a warning.
    technology = db.Technology()
    technology.load(str(platform / "KLayout/asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.read_lef_with_def = False
    lefdef.lef_files = [str(platform / "lef/asap7_tech_1x_201209.lef")] + \
        [str(path) for path in sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))] + \
        [str(platform / f"lef/{macro}.lef") for macro in ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x32")]
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {args.top}")

    # Cell layouts
    # The cells that the LEF views made are emptied and filled from the kit's GDS, which holds
    # every standard cell of each threshold voltage. Vias keep their DEF geometry.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in sorted((platform / "gds").glob("asap7sc7p5t_28_*_220121a.gds")):
        layout.read(str(path))

    # Only the design's own tree is written, without the unused kit cells.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.empty)
    empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty())
    missing = [name for name in empty if not allowed.fullmatch(name)]
    for name in empty:
        print(f"gds: {name} has no layout" + ("" if name in missing else ", kept as a black box"))
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout in the kit")

    tops = [cell.name for cell in result.top_cells()]
    if tops != [args.top]:
        sys.exit(f"gds: top cells {tops}, expected {args.top} alone")

    result.write(args.out)
    print(f"gds: wrote {args.out} with {result.cells()} cells")


if __name__ == "__main__":
    main()
