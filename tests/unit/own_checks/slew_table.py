#!/usr/bin/env python3
"""Stands in for the layout tool under checks/clock_slew.py and writes a pin table for one case."""

import os
import sys

CORNERS = {"ss": 44.0, "tt": 31.0, "ff": 23.0}
LIMIT_PS = 45.0


def main():
    case = sys.argv[1]
    mode = os.environ["CLOCK_SLEW_MODES"]
    if case == "crash":
        print("error: no database read")
        return 1

    rows = ["# scene\tpin\tcell\tdirection\tslew_ps\tlimit_ps"]
    for corner, slew in CORNERS.items():
        if case == "missing" and corner == "ff":
            continue
        scene = f"{mode}_{corner}"
        limit = "" if case == "unlimited" and mode == "capture" else LIMIT_PS
        rows.append(f"{scene}\tclkbuf_0_clk/A\tBUFx16f_ASAP7_75t_L\tinput\t{slew}\t{limit}")
        rows.append(f"{scene}\tclkbuf_1_clk/Y\tBUFx12f_ASAP7_75t_L\toutput\t{slew - 5}\t{LIMIT_PS}")
        if case == "over" and mode == "shift" and corner == "ss":
            rows.append(f"{scene}\tclkbuf_leaf_7_clk/Y\tBUFx4f_ASAP7_75t_L\toutput\t52.5\t{LIMIT_PS}")
        if case == "unread" and mode == "func" and corner == "tt":
            rows.append(f"{scene}\tclkbuf_2_clk/Y\tBUFx4f_ASAP7_75t_L\toutput\t-nan")

    with open(os.environ["CLOCK_SLEW_TABLE"], "w") as table:
        table.write("\n".join(rows) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
