#!/usr/bin/env python3
"""Copies the RTL and breaks the SRAM clock gates, or a reader of SRAM read data."""

import argparse
import pathlib
import shutil
import sys

WRAPPERS = ("rlm_sram_256x64.sv", "rlm_sram_256x128.sv", "rlm_sram_256x32.sv")

# Each edit replaces one exact text, which must occur once in its file
BREAKS = {
    "none": [],
    # The gate follows the functional ce alone, so BIST runs on an unclocked macro
    "collar_ignored": [(name, ".enable     (ram_ce),", ".enable     (ce),") for name in WRAPPERS],
    # scan_en is off the gate's test enable, so shift leaves the macros unclocked
    "scan_ignored": [(name, ".test_enable(scan_en),", ".test_enable(1'b0),") for name in WRAPPERS],
    # The functional ce stuck at 1 in the enable (sign-off's mutant 11 of seed 1, set aside as a
    # change of idle RAM pins), which clocks and reads the macro in every cycle
    "enable_stuck": [(name, "assign ram_ce = bist_active ? bist_ce : ce;", "assign ram_ce = bist_active ? bist_ce : 1'b1;")
                     for name in WRAPPERS],
    # The gate also opens in reset, as the collars' own gates do
    "reset_open": [(name, ".enable     (ram_ce),", ".enable     (ram_ce | ~rst_n),") for name in WRAPPERS],
    # The macro runs on the free clock, as in release 1.2
    "no_gate": [(name, ".clk    (ram_clk),", ".clk    (clk),") for name in WRAPPERS],
    # An AND of clock and enable without the gate's latch
    "and_gate": [(name, ".clk    (ram_clk),", ".clk    (clk & ram_ce),") for name in WRAPPERS],
    # The mapping unit takes the table read data two edges after the access, and tbl_done a
    # cycle later to match, which works only while the idle macro holds rd_out
    "late_reader": [
        ("rlm_mapping.sv", "  logic        access_issued_select;\n",
         "  logic        access_issued_select;\n  logic        access_late;\n"),
        ("rlm_mapping.sv", "      access_issued <= 1'b0;\n      tbl_done <= 1'b0;\n",
         "      access_issued <= 1'b0;\n      access_late <= 1'b0;\n      tbl_done <= 1'b0;\n"),
        ("rlm_mapping.sv", "      tbl_done <= access_issued;\n",
         "      access_late <= access_issued;\n      tbl_done <= access_late;\n"),
        ("rlm_mapping.sv", "if (access_issued && !access_issued_write) begin",
         "if (access_late && !access_issued_write) begin"),
    ],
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

    for name, old, new in BREAKS[options.fault]:
        path = copy / name
        text = path.read_text()
        if text.count(old) != 1:
            print(f"FAIL {name}: '{old.strip()}' found {text.count(old)} times, not once")
            return 1
        path.write_text(text.replace(old, new))
        print(f"{options.fault}: {name}: {new.strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
