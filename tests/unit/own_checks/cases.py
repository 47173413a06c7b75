#!/usr/bin/env python3
"""Small layouts for the own checks' unit tests, each good or broken in one way."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "checks"))
import layout_text  # noqa: E402

UNITS = 1000
FLOP = "SDFHx1_ASAP7_75t_L"
LATCH = "DLLx1_ASAP7_75t_L"
INVERTER = "INVx1_ASAP7_75t_L"
TIE_LOW = "TIELOx1_ASAP7_75t_L"
CLOCK_BUFFER = "BUFx6f_ASAP7_75t_L"
CHAINS = 16

# An L of 120 x 100 um with its notch above and right of (72, 60), like the block's own
DIE = [(0, 0), (0, 100000), (72000, 100000), (72000, 60000), (120000, 60000), (120000, 0)]


def die_line(die):
    return "DIEAREA " + " ".join(f"( {x} {y} )" for x, y in die) + " ;\n"


def write_def(path, header, sections):
    with open(path, "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN case ;\n")
        out.write(f"UNITS DISTANCE MICRONS {UNITS} ;\n")
        out.write(die_line(DIE))
        out.write(header)
        for name, statements in sections:
            out.write(f"{name} {len(statements)} ;\n")
            for statement in statements:
                out.write(f"    - {statement} ;\n")
            out.write(f"END {name}\n")
        out.write("END DESIGN\n")


# Scan chains
# Sixteen chains of three flops in the L's base, the last one crossing from clk to ring_clk
# through a lockup latch.
def chain_case(variant, def_path, order_path):
    cells = {}
    chains = []
    for index in range(CHAINS):
        count = 5 if variant == "unbalanced" and index == 0 else 3
        chain = [f"chain{index}_flop{position}" for position in range(count)]
        for position, name in enumerate(chain):
            cells[name] = (FLOP, 5000 + 3000 * index, 5000 + 2000 * position)
        chains.append(chain)

    # Chain 4 leaves the arm for the east and comes back
    if variant == "corner":
        cells["chain4_flop0"] = (FLOP, 20000, 80000)
        cells["chain4_flop1"] = (FLOP, 90000, 20000)
        cells["chain4_flop2"] = (FLOP, 30000, 80000)

    clocks = {name: "clk" for name in cells}
    clocks["chain15_flop2"] = "ring_clk"
    nets = {"clk": [("PIN", "clk")], "ring_clk": [("PIN", "ring_clk")]}
    for name in cells:
        nets[clocks[name]].append((name, "CLK"))

    for index, chain in enumerate(chains):
        source = ("PIN", f"scan_in[{index}]")
        for position, name in enumerate(chain):
            load = (name, "SI")
            if variant == "cut" and index == 0 and position == 1:
                load = None
            if index == 15 and position == 2 and variant != "lockup":
                cells["scan_lockup_15"] = (LATCH, 5000 + 3000 * index, 10000)
                nets["clk"].append(("scan_lockup_15", "CLK"))
                nets["chain15_lockup_d"] = [source, ("scan_lockup_15", "D")]
                source = ("scan_lockup_15", "Q")
            if variant == "inverted" and index == 1 and position == 1:
                cells["chain1_inverter"] = (INVERTER, 8000, 8000)
                nets["chain1_inverter_a"] = [source, ("chain1_inverter", "A")]
                source = ("chain1_inverter", "Y")
            nets[f"chain{index}_si{position}"] = [source] + ([load] if load else [])
            source = (name, "QN")
        nets[f"chain{index}_out"] = [source, ("PIN", f"scan_out[{index}]")]

    # A spare group's four flops off the chains, every CLK, D, SI and SE on the group's TIELO, but
    # for one SI left open
    pins = ["clk + NET clk + DIRECTION INPUT", "ring_clk + NET ring_clk + DIRECTION INPUT"]
    if variant.startswith("spare"):
        cells["spare_g00_tielo"] = (TIE_LOW, 60000, 20000)
        nets["spare_g00_low"] = [("spare_g00_tielo", "L")]
        for index in range(4):
            name = f"spare_g00_flop{index}"
            cells[name] = (FLOP, 61000 + 1500 * index, 20000)
            for pin in ("CLK", "D", "SI", "SE"):
                if variant == "spare_open" and index == 2 and pin == "SI":
                    continue
                nets["spare_g00_low"].append((name, pin))

    # Flop 1 taken by a later change: D from a design gate and CLK from the group's clock buffer on
    # clk, with SE and SI left on the tie, or SI on the gate as well, or CLK left on the tie, or the
    # flop stitched at the end of chain 0 with SE on scan_en, listed in the chain order or not
    if variant.startswith("spare_taken"):
        taken = "spare_g00_flop1"
        cells["spare_g00_clkbuf"] = (CLOCK_BUFFER, 61000, 21080)
        cells["fix_gate"] = (INVERTER, 64000, 21080)
        nets["clk"].append(("spare_g00_clkbuf", "A"))
        nets["fix_d"] = [("fix_gate", "Y")]
        moved = {"D": "fix_d"}
        if variant != "spare_taken_tied_clock":
            nets["spare_g00_taken_clock"] = [("spare_g00_clkbuf", "Y")]
            moved["CLK"] = "spare_g00_taken_clock"
        if variant == "spare_taken_si":
            moved["SI"] = "fix_d"
        if variant in ("spare_taken_chained", "spare_taken_unlisted"):
            pins.append("scan_en + NET scan_en + DIRECTION INPUT")
            nets["scan_en"] = [("PIN", "scan_en")]
            moved["SE"] = "scan_en"
            moved["SI"] = "chain0_out"
            nets["chain0_out"] = [nets["chain0_out"][0]]
            nets["chain0_spare_out"] = [(taken, "QN"), ("PIN", "scan_out[0]")]
            clocks[taken] = "clk"
            if variant == "spare_taken_chained":
                chains[0].append(taken)
        for pin, net in moved.items():
            nets["spare_g00_low"].remove((taken, pin))
            nets[net].append((taken, pin))

    for index in range(CHAINS):
        pins.append(f"scan_in[{index}] + NET scan_in[{index}] + DIRECTION INPUT")
        pins.append(f"scan_out[{index}] + NET scan_out[{index}] + DIRECTION OUTPUT")
    components = [f"{name} {master} + PLACED ( {x} {y} ) N" for name, (master, x, y) in cells.items()]
    net_statements = [name + " " + " ".join(f"( {inst} {pin} )" for inst, pin in connections)
                      for name, connections in nets.items()]
    write_def(def_path, "", [("COMPONENTS", components), ("PINS", pins), ("NETS", net_statements)])

    # Chain order as the stitch stage writes it
    if variant == "order":
        chains[2][0], chains[2][1] = chains[2][1], chains[2][0]
    with open(order_path, "w") as order:
        order.write("# chain position instance clock lockup parity\n")
        for index, chain in enumerate(chains):
            for position, name in enumerate(chain):
                lockup = "yes" if index == 15 and position == 1 else "no"
                order.write(f"{index} {position} {name} {clocks[name]} {lockup} {(position + 1) & 1}\n")


# SLVT share and utilization
# Rows fill the L with 2 um margins. Twenty logic cells give the SLVT share, and the synthesized
# netlist holds enough flops to start at the wanted utilization.
def core_rows(site, height):
    margin = 2000
    corner_x, corner_y = DIE[3]
    width, die_height = DIE[4][0], DIE[1][1]
    rows = []
    count = (die_height - 2 * margin) // height
    top = margin + count * height
    north_margin = die_height - top
    full_columns = (width - 2 * margin) // site
    east_margin = width - margin - full_columns * site
    notch_x = corner_x - east_margin
    notch_y = corner_y - north_margin
    short_columns = (notch_x - margin) // site
    for index in range(count):
        y = margin + index * height
        columns = full_columns if y + height <= notch_y else short_columns
        rows.append(f"ROW row_{index} asap7sc7p5t {margin} {y} {'FS' if index % 2 else 'N'} "
                    f"DO {columns} BY 1 STEP {site} 0 ;\n")
    return rows


def utilization_case(variant, def_path, netlist_path, platform):
    sizes = layout_text.read_lef_sizes(layout_text.platform_lefs(platform))
    header = "".join(core_rows(54, 270))
    slvt = 8 if variant == "slvt" else 7
    components = []
    for index in range(20):
        master = "INVx1_ASAP7_75t_SL" if index < slvt else INVERTER
        placed = "" if variant == "unplaced" and index == 0 else f" + PLACED ( {3000 + 200 * index} 2000 ) N"
        components.append(f"logic_{index} {master}{placed}")
    write_def(def_path, header, [("COMPONENTS", components)])

    design = layout_text.read_def(def_path)
    core = layout_text.polygon_area([(x / UNITS, y / UNITS) for x, y in layout_text.core_polygon(design)])
    target = 0.66 if variant == "start" else 0.63
    flop_width, flop_height = sizes["DFFHQNx1_ASAP7_75t_L"]
    count = round(target * core / (flop_width * flop_height))
    with open(netlist_path, "w") as netlist:
        netlist.write("module case (clk);\n  input clk;\n")
        for index in range(count):
            netlist.write(f"  DFFHQNx1_ASAP7_75t_L flop_{index} (.CLK(clk), .D(d_{index}), .QN(d_{index}));\n")
        netlist.write("endmodule\n")


# Bump feed points
# M9 straps of 1.6 um every 5.4 um, VDD and VSS alternating, stopping at the notch. Three bumps
# of the 50 um grid fall on the L, and the thin case leaves one VDD strap under the first.
def bump_case(variant, def_path):
    shift = 2700 if variant == "moved" else 0
    stripes = {"VDD": [], "VSS": []}
    for index in range(22):
        for net, offset in (("VDD", 1350), ("VSS", 4050)):
            x = offset + 5400 * index + shift
            if variant == "thin" and net == "VDD" and 17000 < x < 33000 and x != 22950:
                continue
            top = DIE[1][1] - 1000 if x < DIE[3][0] else DIE[3][1] - 1000
            stripes[net].append(f"NEW M9 1600 + SHAPE STRIPE ( {x} 1000 ) ( {x} {top} )")
    statements = []
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        routes = "\n      ".join(stripes[net]).replace("NEW", "+ ROUTED", 1)
        statements.append(f"{net} ( * {net} ) + USE {use}\n      {routes}")
    write_def(def_path, "", [("SPECIALNETS", statements)])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=("chains", "utilization", "bumps"))
    parser.add_argument("variant")
    parser.add_argument("out", help="folder for the case's files")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    def_path = os.path.join(options.out, f"{options.check}_{options.variant}.def")
    if options.check == "chains":
        chain_case(options.variant, def_path, os.path.join(options.out, f"chains_{options.variant}.txt"))
    elif options.check == "utilization":
        utilization_case(options.variant, def_path, os.path.join(options.out, f"utilization_{options.variant}.v"),
                         options.platform)
    else:
        bump_case(options.variant, def_path)
    print(def_path)


if __name__ == "__main__":
    main()
