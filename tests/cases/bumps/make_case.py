#!/usr/bin/env python3
"""Writes a small L floorplan with M9 straps of VDD and VSS for the bump writer's unit test."""

import argparse

UNITS = 1000
WIDTH = 120000
HEIGHT = 100000
NOTCH_X = 70000
NOTCH_Y = 60000
PITCH = 5400
OFFSET = {"VDD": 1080, "VSS": 3780}


def straps(net, leave_out):
    shapes = []
    x = OFFSET[net]
    while x < WIDTH:
        top = HEIGHT - 1000 if x < NOTCH_X else NOTCH_Y - 1000
        if (net, x) not in leave_out:
            shapes.append(f"      NEW M9 1600 + SHAPE STRIPE ( {x} 1071 ) ( {x} {top} )")
        x += PITCH
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--gap", action="store_true", help="leave out two VDD straps under the first bump")
    parser.add_argument("--no-m9", action="store_true")
    args = parser.parse_args()

    leave_out = {("VDD", 22680), ("VDD", 28080)} if args.gap else set()
    lines = [
        "VERSION 5.8 ;",
        "DESIGN small_l ;",
        f"UNITS DISTANCE MICRONS {UNITS} ;",
        f"DIEAREA ( 0 0 ) ( 0 {HEIGHT} ) ( {NOTCH_X} {HEIGHT} ) ( {NOTCH_X} {NOTCH_Y} ) "
        f"( {WIDTH} {NOTCH_Y} ) ( {WIDTH} 0 ) ;",
        "SPECIALNETS 2 ;",
    ]
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines.append(f"    - {net} ( * {net} ) + USE {use}")
        lines.append(f"      + ROUTED M8 1600 + SHAPE STRIPE ( 1000 {OFFSET[net] + 20000} ) ( 69000 {OFFSET[net] + 20000} )")
        if not args.no_m9:
            lines.extend(straps(net, leave_out))
        lines[-1] += " ;"
    lines.append("END SPECIALNETS")
    lines.append("END DESIGN")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
