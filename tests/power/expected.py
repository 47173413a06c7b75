#!/usr/bin/env python3
"""Power by group of a sign-off run of the ungated block, and each macro's expected power once its
clock is gated by its chip enable, from the enable counts of the workload's steady window."""

import argparse
import glob
import gzip
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
from power_peak import MACROS as PEAK_MACROS  # noqa: E402

SUPPLY_V = 0.7
CLOCK_PORTS = ("clk", "ring_clk", "tck")
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")
GATE_CELL = "ICGx1_ASAP7_75t_R"
OUTPUTS = ("Y", "GCLK", "Q", "QN", "CON", "SN", "rd_out")


def read_instances(path):
    instances = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"{path}: unexpected header {header}")
        for line in table:
            name, cell, *values = line.rstrip("\n").split("\t")
            instances[name] = (cell, *map(float, values))
    return instances


def read_netlist(path):
    """Instance name to (cell, {pin: net}) for the single-bit pins of a flat netlist."""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    statement = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+|[\w\[\]]+)\s*\)")
    for match in statement.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "assign", "inout"):
            continue
        cells[name.lstrip("\\")] = (cell, {pin: net.lstrip("\\") for pin, net in connection.findall(pins)})
    return cells


def clock_network(cells):
    """Buffers, inverters and clock gates on the trees from the clock ports, and the leaf each
    SRAM clock buffer drives."""
    loads = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    network = set()
    feeds_macro = {}
    others = set()
    nets = list(CLOCK_PORTS)
    seen = set(nets)
    while nets:
        net = nets.pop()
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            if pin in OUTPUTS:
                continue
            if cell.startswith(("BUF", "INV", "HB", "CKINV")) and pin == "A":
                output = pins.get("Y")
            elif cell.startswith("ICG") and pin == "CLK":
                output = pins.get("GCLK")
            else:
                if cell.startswith("fakeram") and pin == "clk":
                    for driver in network:
                        if cells[driver][1].get("Y") == net:
                            feeds_macro[driver] = name
                elif not cell.startswith(SEQUENTIAL):
                    others.add(f"{name} ({cell}, pin {pin})")
                continue
            network.add(name)
            if output and output not in seen:
                seen.add(output)
                nets.append(output)
    return network, feeds_macro, others


def read_activity(path):
    """Toggle rate and duty of the macros' enables and the clock gates' pins."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as lines:
        for line in lines:
            match = pattern.match(line)
            if match and match.group(1).endswith((".ce_in", ".ENA", ".GCLK")):
                activity[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return activity


def pin_capacitance(platform, cell, pin):
    """Capacitance (F) of a standard cell's pin at the typical corner."""
    flavour = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[cell.rsplit("_", 1)[1]]
    group = "SEQ" if cell.startswith(("ICG", "DFF", "SDF", "DHL", "DLL")) else "INVBUF"
    path = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*")))[0]
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as library:
        text = library.read()
    body = text[text.index(f"cell ({cell})"):]
    body = body[body.index(f"pin ({pin})"):]
    return float(re.search(r"capacitance\s*:\s*([\d.]+)", body).group(1)) * 1e-15


def liberty_figures(platform, macro):
    """Energy of one clock edge (pJ, rise and fall) and leakage (W) of a kit SRAM view."""
    path = glob.glob(os.path.join(platform, "lib", "NLDM", f"{macro}.lib*"))[0]
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as library:
        text = library.read()
    clock_pin = re.search(r"pin\(clk\)\s*\{(.*?)\n    \}", text, re.S).group(1)
    rise = re.search(r"rise_power\(\w+\)\s*\{[^}]*values\s*\(\"([\d.]+)", clock_pin).group(1)
    fall = re.search(r"fall_power\(\w+\)\s*\{[^}]*values\s*\(\"([\d.]+)", clock_pin).group(1)
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([\d.]+)", text, re.M).group(1)
    return float(rise), float(fall), float(leakage) * 1e-6


def milliwatts(watts):
    return f"{watts * 1e3:8.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="output folder of a sign-off run with its power check (build/signoff/rlm)")
    parser.add_argument("--counts", default="tests/power/enable_counts.tsv")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", help="table of each macro's expected power to write")
    parser.add_argument("--label", default="the run", help="name of the run in the written table's header")
    options = parser.parse_args()

    instances = read_instances(os.path.join(options.run, "power", "instances.tsv"))
    cells = read_netlist(os.path.join(options.run, "layout", "final.v"))
    activity = read_activity(os.path.join(options.run, "activity", "activity.tcl"))
    report = json.load(open(os.path.join(options.run, "report.json")))
    figures = report["checks"]["power"]["figures"]
    period_ns = [clock for clock in json.load(open(options.design))["clocks"] if clock["port"] == "clk"][0]["period_ns"]
    frequency = 1e9 / period_ns

    # Power by group
    network, feeds_macro, others = clock_network(cells)
    groups = {}
    for name, (cell, internal, switching, leakage, total) in instances.items():
        if cell.startswith("fakeram"):
            group = cell
        elif name in network:
            group = "clock network"
        elif cell.startswith(SEQUENTIAL):
            group = "registers"
        else:
            group = "combinational"
        sums = groups.setdefault(group, [0, 0.0, 0.0, 0.0, 0.0])
        sums[0] += 1
        for index, value in enumerate((internal, switching, leakage, total)):
            sums[index + 1] += value
    order = [*PEAK_MACROS, "clock network", "registers", "combinational"]
    print(f"Power by group (mW), {len(instances)} instances, workload window {figures['workload_ns']['value']:.1f} ns")
    print(f"{'group':18s} {'cells':>7s} {'internal':>8s} {'switch':>8s} {'leakage':>8s} {'total':>8s}")
    for group in order:
        count, *values = groups[group]
        print(f"{group:18s} {count:7d} " + " ".join(milliwatts(value) for value in values))
    totals = [sum(groups[group][index] for group in order) for index in range(1, 5)]
    print(f"{'sum':18s} {sum(groups[group][0] for group in order):7d} " + " ".join(milliwatts(value) for value in totals))
    print(f"sign-off: power {figures['power_mw']['value']:.3f}, clock {figures['clock_power_mw']['value']:.3f}, "
          f"sequential {figures['sequential_power_mw']['value']:.3f}, combinational "
          f"{figures['combinational_power_mw']['value']:.3f}, macro {figures['macro_power_mw']['value']:.3f}, "
          f"leakage {figures['leakage_power_mw']['value']:.3f} mW")
    if others:
        print(f"note: {len(others)} other cells on the clock nets, counted as leaves: {sorted(others)[:5]}")

    # Enable counts against the duty of ce_in in the sign-off run's activity
    counts = {}
    with open(options.counts) as table:
        rows = [line.rstrip("\n").split("\t") for line in table if not line.startswith("#")]
    for instance, macro, enabled, window in rows[1:]:
        counts[instance] = (macro, int(enabled), int(window))
    print("\nEnable counts of the steady window against the sign-off activity of ce_in")
    print(f"{'macro instance':36s} {'enabled':>7s} {'window':>7s} {'duty':>8s} {'activity':>8s} {'pulses':>8s}")
    window_s = figures["workload_ns"]["value"] * 1e-9
    for instance, (macro, enabled, window) in counts.items():
        toggles, duty = activity[instance + ".ce_in"]
        print(f"{instance:36s} {enabled:7d} {window:7d} {enabled / window:8.6f} {duty:8.6f} "
              f"{toggles * window_s / 2:8.1f}")

    # Expected power of each macro with its clock gated
    edge_energy = {}
    print("\nExpected power of each macro with its clock gated (mW)")
    print(f"{'macro instance':36s} {'duty':>8s} {'clock':>8s} {'pins':>8s} {'leakage':>8s} {'expected':>8s} {'1.2':>8s}")
    expected = {}
    for instance, (macro, enabled, window) in sorted(counts.items()):
        if macro not in edge_energy:
            edge_energy[macro] = liberty_figures(options.platform, macro)
        rise, fall, leakage = edge_energy[macro]
        clock_each_cycle = (rise + fall) * 1e-12 * frequency
        cell, internal, switching, _, total = instances[instance]
        duty = enabled / window
        clock = duty * clock_each_cycle
        pins = internal - clock_each_cycle + switching
        expected[instance] = (macro, duty, clock, pins, leakage, clock + pins + leakage, total)
        print(f"{instance:36s} {duty:8.6f} " + " ".join(milliwatts(value) for value in expected[instance][2:]))
    print(f"\n{'macro group':18s} {'count':>5s} {'clock':>8s} {'pins':>8s} {'leakage':>8s} {'expected':>8s} {'1.2':>8s}")
    macro_expected = 0.0
    macro_before = 0.0
    for macro in PEAK_MACROS:
        members = [values for values in expected.values() if values[0] == macro]
        sums = [sum(values[index] for values in members) for index in range(2, 7)]
        macro_expected += sums[3]
        macro_before += sums[4]
        print(f"{macro:18s} {len(members):5d} " + " ".join(milliwatts(value) for value in sums))
    print(f"{'all macros':18s} {len(expected):5d} {'':35s}{milliwatts(macro_expected)} {milliwatts(macro_before)}")
    for macro, (rise, fall, leakage) in edge_energy.items():
        print(f"{macro}: {rise} pJ rising, {fall} pJ falling, {leakage * 1e6:.1f} uW leakage, "
              f"{(rise + fall) * 1e-12 * frequency * 1e3:.4f} mW clocked every cycle")

    # Clock network: SRAM buffers switch only in enabled cycles; a new gate on each feeder net
    buffers = 0.0
    for driver, macro_instance in feeds_macro.items():
        _, internal, switching, _, _ = instances[driver]
        buffers += (1 - expected[macro_instance][1]) * (internal + switching)
    # A new gate's power follows its duty between that of the block's own ICGx1 gates that are
    # clocked and never enabled and of those enabled in every cycle
    clock_toggles = 2 * frequency
    idle = []
    busy = []
    for name, (cell, _, _, _, total) in instances.items():
        if cell != GATE_CELL:
            continue
        enable = activity.get(name + ".ENA")
        output = activity.get(name + ".GCLK")
        if enable and output and output[0] == 0:
            idle.append(total)
        elif enable and output and enable[1] == 1 and abs(output[0] / clock_toggles - 1) < 0.01:
            busy.append(total)
    idle_gate = sum(idle) / len(idle)
    busy_gate = sum(busy) / len(busy)
    gate_power = sum(idle_gate + values[1] * (busy_gate - idle_gate) for values in expected.values())
    buffer_cell = instances[next(iter(feeds_macro))][0]
    pin_change = len(expected) * (pin_capacitance(options.platform, GATE_CELL, "CLK")
                                  - pin_capacitance(options.platform, buffer_cell, "A")) * SUPPLY_V ** 2 * frequency
    clock_change = gate_power + pin_change - buffers
    print(f"\nClock network: {len(feeds_macro)} SRAM clock buffers save {buffers * 1e3:.3f} mW; 18 gates add "
          f"{gate_power * 1e3:.3f} mW (idle {idle_gate * 1e6:.2f} uW from {len(idle)} gates never enabled, "
          f"enabled every cycle {busy_gate * 1e6:.2f} uW from {len(busy)}); their clock pins "
          f"on the feeder nets add {pin_change * 1e3:.3f} mW; change {clock_change * 1e3:+.3f} mW")

    # Workload and peak as the peak check reads them
    power = figures["power_mw"]["value"] * 1e-3
    macro_power = figures["macro_power_mw"]["value"] * 1e-3
    workload = power - macro_power + macro_expected + clock_change
    logic = workload - macro_expected
    peak_macros = sum(count * each for count, each in PEAK_MACROS.values()) * 1e-3
    peak = logic + peak_macros
    shortfall = peak - workload
    print(f"\nWorkload with the gates: {workload * 1e3:.2f} mW (logic {logic * 1e3:.2f}, macros "
          f"{macro_expected * 1e3:.2f}); 1.2: {power * 1e3:.2f} mW")
    print(f"Peak: {peak * 1e3:.2f} mW (logic {logic * 1e3:.2f} and macros {peak_macros * 1e3:.2f}), "
          f"{shortfall * 1e3:.2f} mW over the workload")
    added = 0.0
    for macro, (count, each) in PEAK_MACROS.items():
        ask = math.ceil(100 * shortfall * 1e3 * each / (peak_macros * 1e3)) / 100
        added += count * ask * 1e-3
        print(f"macro_mw.{macro} = {ask:.2f}")
    print(f"which adds {added * 1e3:.2f} mW, so sign-off's power reads {(workload + added) * 1e3:.2f} mW")

    if options.out:
        with open(options.out, "w") as table:
            table.write("# Expected power of each macro with its clock gated by its chip enable, in the workload's "
                        "steady window\n")
            table.write(f"# generated by tests/power/expected.py from {options.counts}, the kit's SRAM Liberty and "
                        f"the power report of {options.label}; do not edit\n")
            table.write("instance\tmacro\tclock_w\tpins_w\tleakage_w\texpected_w\n")
            for instance, (macro, _, clock, pins, leakage, total, _) in sorted(expected.items()):
                table.write(f"{instance}\t{macro}\t{clock:.6e}\t{pins:.6e}\t{leakage:.6e}\t{total:.6e}\n")
        print(f"{options.out} written")


if __name__ == "__main__":
    main()
