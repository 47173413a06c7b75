#!/usr/bin/env python3
"""Reads the equivalence checker's trace of the evaluation filter: a table of frames, or a replay bench."""

import argparse
import collections
import re
import sys

# A frame is half a clk cycle. The edge in an odd frame samples the inputs shown in the frame before it.
INPUTS = [("rst_n", 1), ("rst_n_early", 1), ("sym_valid", 1), ("sym_carrier", 2), ("sym_bler", 16),
          ("cfg", 228), ("tables_blocked", 1), ("ind_ready", 1)]
REGISTERS = [("input_valid", 1), ("input_carrier", 2), ("input_bler", 16), ("round_valid", 1),
             ("round_carrier", 2), ("slow_rounded", 29), ("fast_rounded", 29), ("slow_shift", 4),
             ("fast_shift", 4), ("step_valid", 1), ("step_carrier", 2), ("slow_step", 29), ("fast_step", 29),
             ("primed", 3), ("decide_valid", 1), ("decide_carrier", 2), ("decide_slow", 16),
             ("decide_fast", 16), ("queue_valid", 1), ("head", 28), ("read_pointer", 3), ("write_pointer", 3),
             ("buffer_count", 3), ("skid_valid", 1), ("skid", 28), ("ind_valid", 1), ("port_word", 28),
             ("ev_overflow_carrier", 3)]
ARRAYS = [("slow", 3, 28), ("fast", 3, 28), ("symbol_count", 3, 16), ("indication_count", 3, 8),
          ("buffer", 5, 28)]


def fail(message):
    print(f"trace: {message}", file=sys.stderr)
    sys.exit(1)


class Trace:
    def __init__(self, path):
        codes = collections.defaultdict(list)
        self.changes = collections.defaultdict(dict)
        scopes = []
        time = 0
        last = 0
        with open(path) as dump:
            for line in dump:
                words = line.split()
                if not words:
                    continue
                if words[0] == "$scope":
                    scopes.append(words[2])
                elif words[0] == "$upscope":
                    scopes.pop()
                elif words[0] == "$var":
                    codes[words[3]].append((scopes[-1], words[4]))
                elif words[0].startswith("#"):
                    time = int(words[0][1:])
                    last = max(last, time)
                elif words[0][0] in "bB":
                    for key in codes.get(words[1], []):
                        self.changes[key][time] = words[0][1:]
                elif words[0][0] in "01xzXZ":
                    for key in codes.get(words[0][1:], []):
                        self.changes[key][time] = words[0][0]
        if not self.changes:
            fail(f"{path} holds no values")
        self.frames = last + 1

    def bit(self, scope, name, frame):
        times = self.changes.get((scope, name))
        if times is None:
            fail(f"the trace has no {scope}.{name}")
        value = "x"
        for time in sorted(times):
            if time <= frame:
                value = times[time]
        return value

    def word(self, scope, name, high, low, frame):
        return "".join(self.bit(scope, f"{name}[{index}]", frame) for index in range(high, low - 1, -1))

    def value(self, signal, frame):
        scope, _, name = signal.partition(":")
        match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
        if match:
            return self.word(scope, match.group(1), int(match.group(2)), int(match.group(3)), frame)
        return self.bit(scope, name, frame)


def table(trace, signals):
    rows = [["frame"] + signals]
    for frame in range(trace.frames):
        rows.append([str(frame)] + [trace.value(signal, frame) for signal in signals])
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        print("  ".join(cell.rjust(width) for cell, width in zip(row, widths)))


def replay(trace, output):
    # Both copies start from the golden's state in frame 0, and each frame's inputs go to the next edge
    lines = [
        "module replay;",
        "  import rlm_pkg::*;",
        "  logic clk, rst_n, rst_n_early, sym_valid, tables_blocked, ind_ready;",
        "  logic [1:0] sym_carrier;",
        "  logic [15:0] sym_bler;",
        "  carrier_cfg_t [2:0] cfg;",
        "  logic [31:0] golden_data, mutant_data;",
        "  logic golden_valid, mutant_valid;",
        "  logic [2:0] golden_overflow, mutant_overflow;",
        "",
    ]
    shared = ", ".join(f".{name}({name})" for name, _ in [("clk", 1)] + INPUTS)
    for copy, module in (("golden", "rlm_eval_filter"), ("mutant", "rlm_eval_filter_mutant")):
        lines.append(f"  {module} u_{copy} ({shared}, .ind_data({copy}_data), .ind_valid({copy}_valid), "
                     f".ev_overflow_carrier({copy}_overflow));")
    lines += ["", "  initial begin"]
    for copy in ("u_golden", "u_mutant"):
        for name, size in REGISTERS:
            lines.append(f"    {copy}.{name} = {size}'b{trace.word('golden', name, size - 1, 0, 0) if size > 1 else trace.bit('golden', name, 0)};")
        for name, count, size in ARRAYS:
            for index in range(count):
                lines.append(f"    {copy}.{name}[{index}] = {size}'b{trace.word('golden', f'{name}[{index}]', size - 1, 0, 0)};")
    for frame in range(trace.frames):
        source = max(frame - 1, 0)
        for name, size in INPUTS:
            value = trace.word("golden", name, size - 1, 0, source) if size > 1 else trace.bit("golden", name, source)
            lines.append(f"    {name} = {size}'b{value};")
        lines.append(f"    clk = 1'b{trace.bit('golden', 'clk', frame)};")
        lines.append("    #1;")
        lines.append(f'    $display("%2d  rst_n %b  ind_valid %b %b  ind_data %h %h  count1 %0d %0d%s", {frame}, rst_n, '
                     "golden_valid, mutant_valid, golden_data, mutant_data, u_golden.indication_count[1], "
                     'u_mutant.indication_count[1], golden_data !== mutant_data || golden_valid !== mutant_valid ? "  differ" : "");')
    lines += ["    $finish;", "  end", "", "endmodule"]
    with open(output, "w") as bench:
        bench.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace", help="the checker's VCD")
    parser.add_argument("signals", nargs="*", help="scope:name or scope:name[high:low], scope golden or candidate")
    parser.add_argument("--replay", metavar="BENCH", help="write a bench that replays the inputs on the RTL and the mutant")
    arguments = parser.parse_args()

    trace = Trace(arguments.trace)
    if arguments.replay:
        replay(trace, arguments.replay)
    else:
        table(trace, arguments.signals or ["golden:clk", "golden:rst_n", "golden:ind_valid"])


if __name__ == "__main__":
    main()
