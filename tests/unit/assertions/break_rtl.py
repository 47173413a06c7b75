#!/usr/bin/env python3
"""Copies the RTL and breaks the logic that one assertion guards."""

import argparse
import pathlib
import shutil
import sys

# Each break replaces one exact text, which must occur once
BREAKS = {
    "none": None,
    # Lanes get their REs every 9 cycles instead of every 12
    "spacing": ("rlm_dispatch.sv",
                "localparam int SPACING = LANE_INTERVAL / LANES;",
                "localparam int SPACING = (LANE_INTERVAL - LANES) / LANES;"),
    # The rounding half lands two bits higher, on the lowest bits of C
    "half": ("rlm_cov_unit.sv",
             "(21'd1 << (shift_s1 - 5'd1))",
             "(21'd1 << (shift_s1 + 5'd1))"),
    # The length fault is taken from every issued RE, not only from a dropped pair's last one
    "length": ("rlm_dispatch.sv",
               "assign ev_length_fault = stage_valid[0] & stage_tag[0].drop;",
               "assign ev_length_fault = stage_valid[0];"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", help="folder of the RTL")
    parser.add_argument("copy", help="folder for the broken copy, emptied first")
    parser.add_argument("fault", choices=sorted(BREAKS))
    options = parser.parse_args()

    copy = pathlib.Path(options.copy)
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(options.rtl, copy)
    if BREAKS[options.fault] is None:
        return 0

    name, old, new = BREAKS[options.fault]
    path = copy / name
    text = path.read_text()
    if text.count(old) != 1:
        print(f"FAIL {name}: '{old}' found {text.count(old)} times, not once")
        return 1
    path.write_text(text.replace(old, new))
    print(f"{options.fault}: {name}: {new}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
