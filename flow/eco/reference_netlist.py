#!/usr/bin/env python3
"""Reference netlist of the spare-cell ECO: the synthesized netlist that the start layout derives
from, with each SRAM macro's clock gate and the whole TAP as synthesis of the new RTL maps them."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^  (\w+) (\\?\S+) +\($")
PIN = re.compile(r"^    \.(\w+)\((.*?)\)(,?)$")
WIRE = re.compile(r"^  wire (\\?\S+) ?;$")
ANONYMOUS = re.compile(r"^(\\\S+\.)?_\d+_$")
OUTPUTS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}
TAP = "\\u_tap."


class Netlist:
    """Instances of a flat netlist by name, each with its cell, pins and the lines it takes."""

    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.instances = {}
        index = 0
        while index < len(self.lines):
            match = INSTANCE.match(self.lines[index])
            if not match:
                index += 1
                continue
            pins = {}
            end = index + 1
            while self.lines[end].strip() != ");":
                pin = PIN.match(self.lines[end])
                if not pin:
                    raise ValueError(f"{path} line {end + 1}: unparsed pin line {self.lines[end].strip()[:60]!r}")
                pins[pin.group(1)] = (pin.group(2).strip(), end)
                end += 1
            self.instances[match.group(2)] = (match.group(1), pins, index, end)
            index = end + 1
        self.loads = defaultdict(list)
        self.driver = {}
        for name, (master, pins, _, _) in self.instances.items():
            for pin, (net, _) in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def net(self, name, pin):
        return self.instances[name][1][pin][0]


def is_register(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL"))


def tap_boundary(netlist):
    """Nets that join a TAP cell to a cell or port outside the TAP."""
    nets = set()
    for name, (_, pins, _, _) in netlist.instances.items():
        if name.startswith(TAP):
            nets.update(net for net, _ in pins.values() if not net.startswith(TAP))
    return nets


def tap_signature(netlist, net):
    """The TAP registers that a boundary net reaches through the TAP's logic, forward from a net
    that the TAP reads and backward to a net that the TAP drives."""
    found = set()
    seen = set()
    frontier = [net]
    forward = not netlist.driver.get(net, ("", ""))[0].startswith(TAP)
    while frontier:
        current = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if forward:
            cells = [name for name, _ in netlist.loads[current] if name.startswith(TAP)]
        else:
            cells = [netlist.driver[current][0]] if current in netlist.driver else []
            cells = [name for name in cells if name.startswith(TAP)]
        for name in cells:
            master, pins, _, _ = netlist.instances[name]
            if is_register(master):
                found.add(name)
                continue
            for pin, (other, _) in pins.items():
                if (pin in OUTPUTS) == forward and other.startswith(TAP):
                    frontier.append(other)
    return ("reads" if forward else "drives", frozenset(found))


def map_boundary(base, synth):
    """Each boundary net of the new TAP, named as the start netlist names it: by a named cell
    outside the TAP on the same pin, else by the TAP registers it reaches."""
    base_nets = tap_boundary(base)
    synth_nets = tap_boundary(synth)
    mapping = {net: net for net in synth_nets if net in base_nets and not ANONYMOUS.match(net)}
    signatures = defaultdict(set)
    for net in base_nets - set(mapping):
        signatures[tap_signature(base, net)].add(net)
    for net in sorted(synth_nets - set(mapping)):
        candidates = set()
        ends = list(synth.loads[net]) + ([synth.driver[net]] if net in synth.driver else [])
        for name, pin in ends:
            if name.startswith(TAP) or ANONYMOUS.match(name) or name not in base.instances:
                continue
            if pin in base.instances[name][1]:
                candidates.add(base.net(name, pin))
        if not candidates:
            candidates = signatures.get(tap_signature(synth, net), set())
        if len(candidates) != 1:
            raise ValueError(f"TAP boundary net {net} matches {len(candidates)} nets of the start netlist")
        mapping[net] = candidates.pop()
    if len(set(mapping.values())) != len(mapping):
        raise ValueError("two TAP boundary nets of the new netlist match one net of the start netlist")
    return mapping


def add_gates(base, synth, lines, count):
    """The SRAM clock gates: each macro's clock pin moves to its gate's output."""
    macros = {name: entry for name, entry in base.instances.items() if entry[0].startswith("fakeram")}
    gates = {name: entry for name, entry in synth.instances.items() if name.endswith(".u_ram_gate.u_icg")}
    if len(macros) != count or sorted(gates) != sorted(name.replace(".u_ram", ".u_ram_gate.u_icg") for name in macros):
        raise ValueError(f"{len(macros)} macros in the base and {len(gates)} gates in the new netlist do not pair by name")
    wires = []
    added = []
    for name, (_, pins, _, _) in sorted(macros.items()):
        gate_name = name.replace(".u_ram", ".u_ram_gate.u_icg")
        gate_master, gate_pins, _, _ = gates[gate_name]
        synth_pins = synth.instances[name][1]
        faults = []
        if gate_pins["CLK"][0] != "clk" or gate_pins["SE"][0] != "scan_en":
            faults.append("its gate is not on clk and scan_en")
        if gate_pins["ENA"][0] != synth_pins["ce_in"][0]:
            faults.append("its gate's enable is not the macro's ce_in")
        if gate_pins["GCLK"][0] != synth_pins["clk"][0]:
            faults.append("its gate does not drive the macro's clock")
        if pins["clk"][0] != "clk":
            faults.append("its clock in the base is not clk")
        if faults:
            raise ValueError(f"{name}: " + ", ".join(faults))
        gated = name.rsplit(".", 1)[0] + ".ram_clk "
        clock_line = pins["clk"][1]
        lines[clock_line] = lines[clock_line].replace("(clk)", f"({gated})")
        wires.append(f"  wire {gated};")
        added += [f"  {gate_master} {gate_name}  (",
                  f"    .GCLK({gated}),",
                  "    .CLK(clk),",
                  f"    .ENA({pins['ce_in'][0]} ),",
                  "    .SE(scan_en)",
                  "  );"]
    return wires, added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="synthesized netlist of the start layout's RTL")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--macros", type=int, default=18, help="number of SRAM macros")
    options = parser.parse_args()

    try:
        base = Netlist(options.base)
        synth = Netlist(options.synth)
        lines = list(base.lines)
        wires, added = add_gates(base, synth, lines, options.macros)
        mapping = map_boundary(base, synth)
    except (OSError, ValueError, KeyError) as error:
        print(f"reference netlist: FAIL {error}")
        return 1

    # TAP
    # The start netlist's TAP cells and wires go, and the new TAP's come in on the start
    # netlist's boundary nets.
    dropped = set()
    for name, (_, _, first, last) in base.instances.items():
        if name.startswith(TAP):
            dropped.update(range(first, last + 1))
    for index, line in enumerate(lines):
        wire = WIRE.match(line)
        if wire and wire.group(1).startswith(TAP):
            dropped.add(index)
    tap_cells = 0
    for name, (master, pins, first, last) in synth.instances.items():
        if not name.startswith(TAP):
            continue
        tap_cells += 1
        added.append(synth.lines[first])
        for pin_line in synth.lines[first + 1:last]:
            pin = PIN.match(pin_line)
            net = pin.group(2).strip()
            added.append(f"    .{pin.group(1)}({mapping.get(net, net)} ){pin.group(3)}")
        added.append("  );")
    wires += [line for line in synth.lines if (WIRE.match(line) or ["", ""])[1].startswith(TAP)]

    end = max(index for index, line in enumerate(lines) if line.strip() == "endmodule")
    kept = [line for index, line in enumerate(lines[:end]) if index not in dropped]
    first_wire = next(index for index, line in enumerate(kept) if line.startswith("  wire "))
    kept[first_wire:first_wire] = wires
    output = kept + added + lines[end:]
    header = (f"// generated by flow/eco/reference_netlist.py from {options.base}, with the "
              f"{options.macros} SRAM clock gates and the TAP of {options.synth}")
    with open(options.out, "w") as handle:
        handle.write(header + "\n" + "\n".join(output))
    renamed = sum(1 for net, base_net in mapping.items() if net != base_net)
    print(f"reference netlist: {options.macros} gates and {tap_cells} TAP cells from {options.synth} "
          f"({len(mapping)} boundary nets, {renamed} renamed), written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
