#!/usr/bin/env python3
"""Copies the RTL with one hand-made mutant of the release 1.5 STATUS logic, or lists the mutants with the
bench run that must fail on each, and the cases of the bench's release version with their runs."""

import argparse
import pathlib
import shutil
import sys

LENGTH_RUN = "+test=length +seed=5 +verilator+rand+reset+2"
STATUS_RUN = "+test=status"
# IDCODE through the TAP, also across the pause states, and STATUS over the ring
VERSION_RUNS = "+test=bist|+test=status"

# The dispatcher's length-fault event from a length check with one kind left out
DROP_TERMS = {
    "estimate_limit": "est_head_overlong",
    "covariance_limit": "cov_head_overlong",
    "early_tlast": "cov_head_partial",
    "entry_count": "(cov_head_count != pair_index + 8'd1)",
    "re_count": "({1'b0, est_head_written} != front_res)",
}


def without_kind(term):
    kept = " | ".join(name for name in DROP_TERMS.values() if name != term)
    return [
        ("rlm_dispatch.sv", "  logic        ready_drop;\n",
         "  logic        ready_drop;\n  logic        ready_length;\n  logic        stage_length;\n"),
        ("rlm_dispatch.sv", "    ready_drop <= is_last & last_drop;\n",
         f"    ready_drop <= is_last & last_drop;\n    ready_length <= is_last & ({kept});\n"),
        ("rlm_dispatch.sv", "      stage_tag[0] <= issue_tag;\n",
         "      stage_tag[0] <= issue_tag;\n      stage_length <= ready_length;\n"),
        ("rlm_dispatch.sv", "assign ev_length_fault = stage_valid[0] & stage_tag[0].drop;",
         "assign ev_length_fault = stage_valid[0] & stage_length;"),
    ]


ASSERTION = ("  length_with_framing: assert property (@(posedge clk) length_rule_armed && rst_n |-> "
             "!length_sticky || |framing_carrier_sticky);\n")


# A port of the register file that rlm.sv drives, for the mutants that need a signal from elsewhere
def regfile_input(name, source):
    return [
        ("rlm_regfile.sv", "  input  logic                               ev_length_fault,\n",
         f"  input  logic                               ev_length_fault,\n  input  logic                               {name},\n"),
        ("rlm.sv", "    .ev_length_fault    (ev_length_fault),\n",
         f"    .ev_length_fault    (ev_length_fault),\n    .{name}({source}),\n"),
    ]


# name: (what it breaks, run that must fail, edits of (file, exact text found once, replacement)). The RTL
# assertion length_with_framing is taken out of each copy, so that what fails is the bench, except where
# the name is in KEEP_ASSERTION.
MUTANTS = {
    **{f"kind_{kind}": (f"the length-fault event leaves out the {kind.replace('_', ' ')} check", LENGTH_RUN,
                        without_kind(term)) for kind, term in DROP_TERMS.items()},
    "framing_sets_length": ("every framing event sets the length fault, pairing drops included", LENGTH_RUN, [
        ("rlm_regfile.sv", "length_sticky <= ev_length_fault | (length_sticky & ~cfg_apply);",
         "length_sticky <= ev_length_fault | (|ev_framing_carrier) | (length_sticky & ~cfg_apply);"),
    ]),
    "unworked_sets_length": ("a pair of equal numbers dropped without lane work (carrier 3, a disabled carrier, "
                             "carriers that differ) sets the length fault", LENGTH_RUN, [
        ("rlm_dispatch.sv", "assign ev_length_fault = stage_valid[0] & stage_tag[0].drop;",
         "logic unworked_pop;\n  always_ff @(posedge clk) unworked_pop <= action_pop & front_est & front_cov & ~front_work;\n"
         "  assign ev_length_fault = (stage_valid[0] & stage_tag[0].drop) | unworked_pop;"),
    ]),
    "apply_wins": ("an apply clears the length fault of an event in its own cycle", LENGTH_RUN, [
        ("rlm_regfile.sv", "length_sticky <= ev_length_fault | (length_sticky & ~cfg_apply);",
         "length_sticky <= (ev_length_fault | length_sticky) & ~cfg_apply;"),
    ]),
    "event_late": ("the length-fault event a cycle after its framing event", LENGTH_RUN, [
        ("rlm_dispatch.sv", "assign ev_length_fault = stage_valid[0] & stage_tag[0].drop;",
         "assign ev_length_fault = stage_valid[1] & stage_tag[1].drop;"),
    ]),
    "event_early": ("the length-fault event a cycle before its framing event", LENGTH_RUN, [
        ("rlm_dispatch.sv", "assign ev_length_fault = stage_valid[0] & stage_tag[0].drop;",
         "assign ev_length_fault = issue & ready_drop;"),
    ]),
    "gated_leaf": ("the length fault updates only while lane 0's clock gate is open, as on a spare flop "
                   "clocked from that gated leaf", LENGTH_RUN,
                   regfile_input("length_clock_enable", "g_lane[0].u_lane.lane_enable") + [
        ("rlm_regfile.sv", "      length_sticky <= ev_length_fault | (length_sticky & ~cfg_apply);",
         "      if (length_clock_enable) length_sticky <= ev_length_fault | (length_sticky & ~cfg_apply);"),
    ]),
    "rst_n_keeps": ("rst_n leaves the length fault set; BIST still clears it", LENGTH_RUN,
                    regfile_input("length_rst_n", "rst_sync_n") + [
        ("rlm_regfile.sv", "      length_sticky <= 1'b0;\n",
         "      length_sticky <= length_rst_n ? 1'b0 : length_sticky;\n"),
    ]),
    "bist_keeps": ("a BIST run leaves the length fault set; rst_n still clears it", LENGTH_RUN,
                   regfile_input("length_rst_n", "rst_sync_n") + [
        ("rlm_regfile.sv", "      length_sticky <= 1'b0;\n",
         "      length_sticky <= length_rst_n ? length_sticky : 1'b0;\n"),
    ]),
    "rst_n_keeps_all": ("rst_n leaves every framing bit and the length fault set; BIST still clears them",
                        LENGTH_RUN, regfile_input("sticky_rst_n", "rst_sync_n") + [
        ("rlm_regfile.sv", "      length_sticky <= 1'b0;\n      framing_carrier_sticky <= '0;\n",
         "      length_sticky <= sticky_rst_n ? 1'b0 : length_sticky;\n"
         "      framing_carrier_sticky <= sticky_rst_n ? '0 : framing_carrier_sticky;\n"),
    ]),
    "bist_keeps_all": ("a BIST run leaves every framing bit and the length fault set; rst_n still clears them",
                       LENGTH_RUN, regfile_input("sticky_rst_n", "rst_sync_n") + [
        ("rlm_regfile.sv", "      length_sticky <= 1'b0;\n      framing_carrier_sticky <= '0;\n",
         "      length_sticky <= sticky_rst_n ? length_sticky : 1'b0;\n"
         "      framing_carrier_sticky <= sticky_rst_n ? framing_carrier_sticky : '0;\n"),
    ]),
    "rst_n_early": ("rst_n clears the length fault a clk cycle before the framing bits, from the early reset tap",
                    LENGTH_RUN, regfile_input("length_rst_n", "rst_early_n") + [
        ("rlm_regfile.sv", "      length_sticky <= ev_length_fault | (length_sticky & ~cfg_apply);",
         "      length_sticky <= length_rst_n & (ev_length_fault | (length_sticky & ~cfg_apply));"),
    ]),
    "ring_reset_hides": ("after ring_rst_n the length fault reads zero until it has been seen clear", LENGTH_RUN, [
        ("rlm_regfile.sv", "  assign length_read = length_sync & framing_summary;",
         "  logic length_hidden;\n  always_ff @(posedge ring_clk) begin\n"
         "    if (!ring_rst_n) length_hidden <= 1'b1;\n    else if (!length_sync) length_hidden <= 1'b0;\n  end\n"
         "  assign length_read = length_sync & ~length_hidden & framing_summary;"),
    ]),
    "length_third_flop": ("the length fault crosses through three flops, its framing bit through two", LENGTH_RUN, [
        ("rlm_regfile.sv", "  assign length_read = length_sync & framing_summary;",
         "  logic length_late;\n  always_ff @(posedge ring_clk) length_late <= length_sync;\n"
         "  assign length_read = length_late & framing_summary;"),
    ]),
    "length_unmasked": ("the length fault through three flops and not ANDed with bit 0", LENGTH_RUN, [
        ("rlm_regfile.sv", "  assign length_read = length_sync & framing_summary;",
         "  logic length_late;\n  always_ff @(posedge ring_clk) length_late <= length_sync;\n"
         "  assign length_read = length_late;"),
    ]),
    "framing_summary_late": ("bit 0 from a ring_clk flop behind the carrier bits", LENGTH_RUN, [
        ("rlm_regfile.sv", "  assign framing_summary = |framing_carrier_sync;",
         "  logic framing_late;\n  always_ff @(posedge ring_clk) framing_late <= |framing_carrier_sync;\n"
         "  assign framing_summary = framing_late;"),
    ]),
    "overflow_summary_two": ("bit 1 the OR of carriers 0 and 1 only", STATUS_RUN, [
        ("rlm_regfile.sv", "  assign overflow_summary = |overflow_carrier_sync;",
         "  assign overflow_summary = |overflow_carrier_sync[1:0];"),
    ]),
    "status_version_zero": ("STATUS [15:12] reads zero, as before release 1.5", LENGTH_RUN, [
        ("rlm_regfile.sv", "reg_rdata = {version, length_read,", "reg_rdata = {4'd0, length_read,"),
    ]),
    "status_version_swapped": ("STATUS [15:12] takes the version bits in reverse order", LENGTH_RUN, [
        ("rlm_regfile.sv", "reg_rdata = {version, length_read,",
         "reg_rdata = {version[0], version[1], version[2], version[3], length_read,"),
    ]),
    "version_one": ("version bit 0 on its TIEHI and bit 1 on its TIELO, as in release 1.4", LENGTH_RUN, [
        ("rlm_version_ties.sv", "u_bit1_high (\n    .H(version[1])\n", "u_bit1_high (\n    .H()\n"),
        ("rlm_version_ties.sv", "u_bit1_low (\n    .L()\n", "u_bit1_low (\n    .L(version[1])\n"),
    ]),
    "version_two": ("version bit 0 moved back to its TIELO, which reads version 2 as in release 1.5", VERSION_RUNS, [
        ("rlm_version_ties.sv", "u_bit0_high (\n    .H(version[0])\n", "u_bit0_high (\n    .H()\n"),
        ("rlm_version_ties.sv", "u_bit0_low (\n    .L()\n", "u_bit0_low (\n    .L(version[0])\n"),
    ]),
}

# The bench's release version, which design.json gives as the bench define RELEASE_VERSION: name: (what it
# shows, RTL copy as none or a mutant, the define's value or None to leave it out, whether the runs pass, runs)
SETTINGS = {
    "setting_two": ("the release 2.0 RTL against version 2", "none", 2, False, VERSION_RUNS),
    "setting_missing": ("no release version", "none", None, False, "+test=workload"),
    "setting_sixteen": ("a release version out of range", "none", 16, False, "+test=workload"),
    "version_two_at_two": ("version_two against version 2", "version_two", 2, True, VERSION_RUNS),
}


# Mutants that the ports cannot show: rst_n and BIST clear bit 0 with the length fault, and no framing bit
# can be set again before an apply, which clears the length fault too. The RTL assertion shows them.
KEEP_ASSERTION = ("rst_n_keeps", "bist_keeps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", action="store_true",
                        help="print each case's name, RTL copy, version, expected verdict and runs, tab-separated")
    parser.add_argument("rtl", nargs="?", help="folder of the RTL")
    parser.add_argument("copy", nargs="?", help="folder for the mutated copy, emptied first")
    parser.add_argument("mutant", nargs="?", help="a mutant's name, or none for an unchanged copy")
    options = parser.parse_args()

    if options.list:
        for name, (_, run, _) in MUTANTS.items():
            print(f"{name}\t{name}\tdesign\tfail\t{run}")
        for name, (_, copy, version, passes, runs) in SETTINGS.items():
            print(f"{name}\t{copy}\t{'missing' if version is None else version}\t{'pass' if passes else 'fail'}\t{runs}")
        return 0
    if options.mutant != "none" and options.mutant not in MUTANTS:
        print(f"FAIL unknown mutant {options.mutant}")
        return 1

    copy = pathlib.Path(options.copy)
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(options.rtl, copy)
    if options.mutant == "none":
        return 0
    edits = MUTANTS[options.mutant][2]
    if options.mutant not in KEEP_ASSERTION:
        edits = edits + [("rlm_regfile.sv", ASSERTION, "")]
    for name, old, new in edits:
        path = copy / name
        text = path.read_text()
        if text.count(old) != 1:
            print(f"FAIL {options.mutant}: {name}: '{old.strip()}' found {text.count(old)} times, not once")
            return 1
        path.write_text(text.replace(old, new))
    print(f"{options.mutant}: {MUTANTS[options.mutant][0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
