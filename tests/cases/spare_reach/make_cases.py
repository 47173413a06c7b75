#!/usr/bin/env python3
"""Small DEFs of an L with four spare-cell groups, good and broken, for the spare reach and spare list tests."""

import argparse
import os
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "checks"))
import layout_text  # noqa: E402
import spare_cells  # noqa: E402

UNITS = 1000
ROW_HEIGHT = 0.27
SITE = 0.054

# An L of 100 x 80 um with its notch above and right of (60, 50)
DIE = [(0, 0), (0, 80), (60, 80), (60, 50), (100, 50), (100, 0)]

# Group points and the region that the placement would give them
POINTS = [("g00", "grid", 15.0, 15.0), ("g01", "grid", 45.0, 15.0), ("g02", "channel", 80.0, 25.0),
          ("g03", "strip", 25.0, 65.0)]

# Design cells around each point, all within 21 um of it
OFFSETS = [(-8.0, 3.0), (6.0, -4.0), (10.0, 8.0), (-12.0, -9.0), (3.0, 10.0)]
DESIGN_MASTERS = ["INVx1_ASAP7_75t_L", "NAND2x1_ASAP7_75t_SL", "SDFHx1_ASAP7_75t_L", "BUFx2_ASAP7_75t_R",
                  "AO21x1_ASAP7_75t_L"]


def read_input_pins(paths):
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    pins[macro] = []
                elif words[:1] == ["PIN"] and macro:
                    pin = words[1]
                elif words[:2] == ["DIRECTION", "INPUT"] and macro and pin:
                    pins[macro].append(pin)
    return pins


def dbu(value):
    return round(value * UNITS)


def snap(value, step):
    return round(value / step) * step


class Case:
    def __init__(self, sizes, pins, mix):
        self.sizes = sizes
        self.pins = pins
        self.mix = mix
        self.cells = []
        self.nets = {}

    def add(self, name, master, x, y, status="PLACED", orient="N"):
        self.cells.append({"name": name, "master": master, "x": x, "y": y, "status": status, "orient": orient})

    def add_centred(self, name, master, x, y):
        """A cell whose centre is exactly at (x, y)."""
        width, height = self.sizes[master]
        self.add(name, master, x - width / 2, y - height / 2)

    def group(self, group, x, y):
        """One complete group in rows of 6 um around (x, y), inputs on the group's TIELO net; its
        bounding box centre."""
        left = snap(x - 3.0, SITE)
        row_x, row_y = left, snap(y - 2 * ROW_HEIGHT, ROW_HEIGHT)
        tie_net = f"spare_{group}_low"
        self.nets[tie_net] = [(f"spare_{group}_tielo", "L")]
        names = []
        for role, row in self.mix.items():
            if row.every > 1 and spare_cells.group_number(group) % row.every:
                continue
            for index in range(row.count):
                names.append((f"spare_{group}_{role}{index if row.count > 1 else ''}", row.master))
        boxes = []
        for row_index, (name, master) in enumerate(names):
            width, height = self.sizes[master]
            if row_x + width > left + 6.0:
                row_x = left
                row_y += ROW_HEIGHT
            orient = "FS" if round(row_y / ROW_HEIGHT) % 2 else "N"
            self.add(name, master, row_x, row_y, "FIXED", orient)
            boxes.append((row_x, row_y, row_x + width, row_y + height))
            if not master.startswith("TIE"):
                self.nets[tie_net] += [(name, pin) for pin in self.pins[master]]
            row_x += width
        return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)

    def take(self, name, connections):
        """Moves input pins of a spare from its group's tie net onto design nets, as a metal-only change
        does when it takes the spare."""
        tie_net = spare_cells.tie_net(spare_cells.GROUP_NAME.match(name).group(1))
        for pin, (net, driver) in connections.items():
            self.nets[tie_net].remove((name, pin))
            self.nets.setdefault(net, [driver]).append((name, pin))

    def write(self, path, truncate=False, nets=True):
        with open(path, "w") as out:
            out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN rlm ;\n")
            out.write(f"UNITS DISTANCE MICRONS {UNITS} ;\n")
            out.write("DIEAREA " + " ".join(f"( {dbu(x)} {dbu(y)} )" for x, y in DIE) + " ;\n")
            out.write("ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;\n")
            out.write(f"COMPONENTS {len(self.cells)} ;\n")
            for index, cell in enumerate(self.cells):
                name = cell["name"].replace("[", "\\[").replace("]", "\\]")
                place = f"+ {cell['status']} ( {dbu(cell['x'])} {dbu(cell['y'])} ) {cell['orient']}"
                # One statement over two lines, as writers wrap long ones
                joint = "\n      " if index % 7 == 3 else " "
                out.write(f"    - {name} {cell['master']}{joint}{place} ;\n")
                if truncate and index == len(self.cells) // 2:
                    return
            out.write("END COMPONENTS\n")
            out.write("PINS 1 ;\n    - clk + NET clk + DIRECTION INPUT + USE SIGNAL\n"
                      "      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 30000 0 ) N ;\nEND PINS\n")
            out.write("SPECIALNETS 1 ;\n    - VDD ( * VDD ) + USE POWER\n"
                      "      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 60000 1080 )\n"
                      "      NEW M1 18 + SHAPE FOLLOWPIN ( 0 1350 ) ( 60000 1350 ) ;\nEND SPECIALNETS\n")
            if not nets:
                out.write("END DESIGN\n")
                return
            out.write(f"NETS {len(self.nets)} ;\n")
            for net, connections in self.nets.items():
                out.write(f"    - {net}")
                for position, (inst, pin) in enumerate(connections):
                    out.write(("\n      " if position % 4 == 3 else " ") + f"( {inst} {pin} )")
                out.write("\n      + USE SIGNAL\n      + ROUTED M2 ( 1000 2000 ) ( 3000 * )\n"
                          "      NEW M3 ( 3000 2000 ) ( * 5000 ) ;\n")
            out.write("END NETS\nEND DESIGN\n")


def build(variant, sizes, pins, mix):
    case = Case(sizes, pins, mix)

    # Fill, a tap and a macro, none of them measured
    case.add("FILLER_0_1", "FILLER_ASAP7_75t_L", 1.08, 1.08)
    case.add("PHY_EDGE_ROW_0_Left_1", "TAPCELL_ASAP7_75t_L", 1.08, 1.35, "FIXED")
    case.add("u_mapping.u_beta_table.u_ram", "fakeram7_256x32", 90.0, 4.0, "FIXED")

    if variant != "no_groups":
        centres = {group: case.group(group, x, y) for group, _, x, y in POINTS}
    else:
        centres = {group: (x, y) for group, _, x, y in POINTS}
    for group, _, x, y in POINTS:
        for index, ((dx, dy), master) in enumerate(zip(OFFSETS, DESIGN_MASTERS)):
            case.add_centred(f"u_{group}_logic.cell{index}", master, x + dx, y + dy)
    case.add_centred("g_lane[0].u_lane.edge_reg", "SDFHx1_ASAP7_75t_L", centres["g01"][0],
                     centres["g01"][1] + (26.0 if variant == "far" else 24.9))

    # IDCODE version ties beside the TAP, version 1: the TIEHI of bit 0 and the TIELOs of bits 1 to 3
    for bit in range(4):
        x = 8.0 + 1.08 * bit
        case.add(f"u_tap.u_version.u_bit{bit}_high", "TIEHIx1_ASAP7_75t_R", x, 29.97)
        case.add(f"u_tap.u_version.u_bit{bit}_low", "TIELOx1_ASAP7_75t_R", x + 0.162, 29.97)
        case.add(f"u_tap.version_mux{bit}", "AO22x1_ASAP7_75t_L", x, 30.24)
        connected = f"u_tap.u_version.u_bit{bit}_{'high' if bit == 0 else 'low'}"
        if variant == "version_open" and bit == 3:
            continue
        case.nets[f"u_tap.version_bit{bit}"] = [(connected, "H" if bit == 0 else "L"), (f"u_tap.version_mux{bit}", "A2")]

    # One fault each
    by_name = {cell["name"]: cell for cell in case.cells}
    if variant == "incomplete":
        case.cells.remove(by_name["spare_g01_xnor2"])
    elif variant == "wrong_master":
        by_name["spare_g02_nand21"]["master"] = "NAND2x2_ASAP7_75t_L"
    elif variant == "unparsed":
        by_name["spare_g02_ao32"]["name"] = "spare_g02_mux0"
    elif variant == "not_fixed":
        by_name["spare_g03_flop2"]["status"] = "PLACED"
    elif variant == "spare_open":
        case.nets["spare_g02_low"].remove(("spare_g02_nand21", "B"))
    elif variant == "tie_undriven":
        case.nets["spare_g01_low"].remove(("spare_g01_tielo", "L"))

    # Spares taken by a later change: g01's only XOR2, one of g03's four flops, or g00's clock gate,
    # which a group does not need to be complete
    clock = ("PIN", "clk")
    if variant == "taken_xor2":
        case.take("spare_g01_xor2", {"A": ("u_g01_logic.fix_a", ("u_g01_logic.cell0", "Y")),
                                     "B": ("u_g01_logic.fix_b", ("u_g01_logic.cell3", "Y"))})
        case.nets["u_g01_logic.fix_y"] = [("spare_g01_xor2", "Y"), ("u_g01_logic.cell4", "A1")]
    elif variant == "taken_flop":
        case.take("spare_g03_flop0", {"CLK": ("clk", clock), "D": ("u_g03_logic.fix_d", ("u_g03_logic.cell0", "Y"))})
    elif variant == "taken_icg":
        case.take("spare_g00_icg", {"CLK": ("clk", clock), "ENA": ("u_g00_logic.fix_enable", ("u_g00_logic.cell3", "Y"))})
    return case


VARIANTS = ("good", "far", "incomplete", "wrong_master", "unparsed", "not_fixed", "no_groups", "version_open",
            "spare_open", "tie_undriven", "taken_xor2", "taken_flop", "taken_icg")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder for the cases")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--mix", default=os.path.join(ROOT, "flow", "spare_mix.tsv"))
    options = parser.parse_args()

    lefs = layout_text.platform_lefs(options.platform)
    sizes = layout_text.read_lef_sizes(lefs)
    pins = read_input_pins(lefs)
    mix = spare_cells.read_mix(options.mix)
    os.makedirs(options.out, exist_ok=True)
    for variant in VARIANTS:
        build(variant, sizes, pins, mix).write(os.path.join(options.out, f"{variant}.def"))
    build("good", sizes, pins, mix).write(os.path.join(options.out, "truncated.def"), truncate=True)
    build("good", sizes, pins, mix).write(os.path.join(options.out, "no_nets.def"), nets=False)

    # Group points as the placement writes them, and a table that lacks one group
    for name, points in (("points.tsv", POINTS), ("points_short.tsv", POINTS[:-1])):
        with open(os.path.join(options.out, name), "w") as table:
            table.write("group\tregion\tx\ty\n")
            for group, region, x, y in points:
                table.write(f"{group}\t{region}\t{x:.3f}\t{y:.3f}\n")
    print(options.out)


if __name__ == "__main__":
    main()
