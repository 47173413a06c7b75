#!/usr/bin/env python3
"""Writes a small placed DEF of the L and synthesized netlists that fill its core to a given share."""

import argparse
import os

# The frozen outline in database units (1,000 per um)
WIDTH = 246348
HEIGHT = 205200
CORNER_X = 160110
CORNER_Y = 123120
MARGIN = 1080
ROW_HEIGHT = 270
SITE = 54

# The macros of the signed-off floorplan
MACROS = [
    ("u_cov_buffer.u_factored_high.u_ram", "fakeram_256x128", 158228, 38016, "FN"),
    ("u_cov_buffer.u_factored_low.u_ram", "fakeram_256x128", 185028, 38016, "N"),
    ("u_cov_buffer.u_raw_high.u_ram", "fakeram_256x128", 201748, 38016, "FN"),
    ("u_cov_buffer.u_raw_low.u_ram", "fakeram_256x128", 228548, 38016, "N"),
    ("u_est_buffer.u_bank0_col0.u_ram", "fakeram_256x64", 13350, 162096, "FN"),
    ("u_est_buffer.u_bank0_col1.u_ram", "fakeram_256x64", 59750, 162096, "FN"),
    ("u_est_buffer.u_bank0_col2.u_ram", "fakeram_256x64", 106150, 162096, "FN"),
    ("u_est_buffer.u_bank1_col0.u_ram", "fakeram_256x64", 43030, 162096, "N"),
    ("u_est_buffer.u_bank1_col1.u_ram", "fakeram_256x64", 89430, 162096, "N"),
    ("u_est_buffer.u_bank1_col2.u_ram", "fakeram_256x64", 135830, 162096, "N"),
    ("u_est_buffer.u_bank2_col0.u_ram", "fakeram_256x64", 13350, 119856, "FN"),
    ("u_est_buffer.u_bank2_col1.u_ram", "fakeram_256x64", 59750, 119856, "FN"),
    ("u_est_buffer.u_bank2_col2.u_ram", "fakeram_256x64", 106150, 119856, "FN"),
    ("u_est_buffer.u_bank3_col0.u_ram", "fakeram_256x64", 43030, 119856, "N"),
    ("u_est_buffer.u_bank3_col1.u_ram", "fakeram_256x64", 89430, 119856, "N"),
    ("u_est_buffer.u_bank3_col2.u_ram", "fakeram_256x64", 135830, 119856, "N"),
    ("u_mapping.u_beta_table.u_ram", "fakeram7_256x32", 1080, 1104, "FN"),
    ("u_mapping.u_curve_table.u_ram", "fakeram7_256x32", 19520, 1104, "N"),
]

# A few cells in the band, clear of the macro halos
CELLS = [
    ("u_lane.sum_reg", "SDFHx1_ASAP7_75t_L", 70000, 70200),
    ("u_lane.add", "BUFx2_ASAP7_75t_L", 60048, 60210),
    ("u_dispatch.select", "BUFx2_ASAP7_75t_L", 100008, 80190),
]

# A spare group's scan flop, a plain flop (should a mix take one) and its tie, and a plain flop of
# the design, which the check must still flag
SPARES = [
    ("spare_g00_flop0", "SDFHx1_ASAP7_75t_L", 75006, 70200),
    ("spare_g00_flop1", "DFFHQNx1_ASAP7_75t_L", 77004, 70200),
    ("spare_g00_tielo", "TIELOx1_ASAP7_75t_L", 79002, 70200),
]
PLAIN = [("u_lane.plain_reg", "DFFHQNx1_ASAP7_75t_L", 75006, 70200)]

PINS = [
    ("est_tdata[0]", "INPUT", "M4", 159990, 125100),
    ("cov_tdata[0]", "INPUT", "M5", 162348, 123000),
    ("ind_valid", "OUTPUT", "M5", 122076, 120),
    ("tap_tdi", "INPUT", "M4", 120, 53340),
]


def lef_size(platform, master):
    paths = [os.path.join(platform, "lef", name) for name in
             ("asap7sc7p5t_28_L_1x_220121a.lef", "fakeram_256x64.lef", "fakeram_256x128.lef", "fakeram7_256x32.lef")]
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro == master:
                    return float(words[1]) * float(words[3])
    raise SystemExit(f"no LEF size for {master}")


def write_def(path, width, extra_cells=()):
    cells = CELLS + list(extra_cells)
    scale = width / WIDTH
    corner_x = round(CORNER_X * scale)
    with open(path, "w") as out:
        out.write("VERSION 5.8 ;\nDESIGN rlm ;\nUNITS DISTANCE MICRONS 1000 ;\n")
        out.write(f"DIEAREA ( 0 0 ) ( 0 {HEIGHT} ) ( {corner_x} {HEIGHT} ) ( {corner_x} {CORNER_Y} ) "
                  f"( {width} {CORNER_Y} ) ( {width} 0 ) ;\n")
        y = MARGIN
        index = 0
        while y + ROW_HEIGHT <= HEIGHT - MARGIN:
            right = width - MARGIN if y + ROW_HEIGHT <= CORNER_Y - MARGIN else corner_x - MARGIN
            columns = (right - MARGIN) // SITE
            orient = "FS" if index % 2 else "N"
            out.write(f"ROW ROW_{index} asap7sc7p5t {MARGIN} {y} {orient} DO {columns} BY 1 STEP {SITE} 0 ;\n")
            y += ROW_HEIGHT
            index += 1
        out.write(f"COMPONENTS {len(MACROS) + len(cells)} ;\n")
        for name, master, x, y, orient in MACROS:
            out.write(f"    - {name} {master} + FIXED ( {x} {y} ) {orient} ;\n")
        for name, master, x, y in cells:
            out.write(f"    - {name} {master} + PLACED ( {x} {y} ) N ;\n")
        out.write("END COMPONENTS\n")
        out.write(f"PINS {len(PINS) + 2} ;\n")
        for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            out.write(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use}\n"
                      f"      + PORT\n        + LAYER M9 ( -800 -60524 ) ( 800 60525 )\n"
                      f"        + FIXED ( 50000 62000 ) N ;\n")
        for name, direction, layer, x, y in PINS:
            out.write(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                      f"      + PORT\n        + LAYER {layer} ( -12 -120 ) ( 12 120 )\n"
                      f"        + FIXED ( {x} {y} ) N ;\n")
        out.write("END PINS\n")
        out.write("SPECIALNETS 2 ;\n")
        for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            out.write(f"    - {net} ( * {net} ) + USE {use}\n"
                      f"      + ROUTED M8 1600 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 )\n"
                      f"      NEW M9 1600 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 ) ;\n")
        out.write("END SPECIALNETS\nEND DESIGN\n")


def write_netlist(path, platform, utilization):
    core = ((WIDTH - 2 * MARGIN) * (HEIGHT - 2 * MARGIN) - (WIDTH - CORNER_X) * (HEIGHT - CORNER_Y)) / 1e6
    macro_area = sum(lef_size(platform, master) for _, master, _, _, _ in MACROS)
    filler = "BUFx2_ASAP7_75t_L"
    count = round((utilization / 100 * core - macro_area) / lef_size(platform, filler))
    with open(path, "w") as out:
        out.write("module rlm (clk);\n  input clk;\n")
        for name, master, _, _, _ in MACROS:
            out.write(f"  {master} \\{name}  (\n    .clk(clk)\n  );\n")
        for index in range(count):
            out.write(f"  {filler} \\u_lane.cell_{index}  (\n    .A(clk)\n  );\n")
        out.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    write_def(os.path.join(options.out, "placed.def"), WIDTH)
    write_def(os.path.join(options.out, "moved.def"), WIDTH + 5022)
    write_def(os.path.join(options.out, "spares.def"), WIDTH, SPARES)
    write_def(os.path.join(options.out, "plain.def"), WIDTH, PLAIN)
    write_netlist(os.path.join(options.out, "start_63.v"), options.platform, 63.0)
    write_netlist(os.path.join(options.out, "start_65.v"), options.platform, 65.0)
    write_netlist(os.path.join(options.out, "start_61.v"), options.platform, 61.5)


if __name__ == "__main__":
    main()
