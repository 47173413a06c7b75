#!/usr/bin/env python3
"""Reference netlist of an ECO: the synthesized netlist that the start layout derives from, with each
SRAM macro's clock gate and whole units (the TAP by default) as synthesis of the new RTL maps them."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^  (\w+) (\\?\S+) +\($")
PIN = re.compile(r"^    \.(\w+)\((.*?)\)(,?)$")
WIRE = re.compile(r"^  wire (\\?\S+) ?;$")
CONSTANT = re.compile(r"^\d+'[bh][0-9a-fA-FxXzZ]+$")
ANONYMOUS = re.compile(r"^(\\\S+\.)?_\d+_$")
OUTPUTS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}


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


class Units:
    """Cells of the replaced units, by the unit's path in front of each cell name."""

    def __init__(self, names):
        self.prefixes = tuple(f"\\{name}." for name in names)

    def holds(self, name):
        return name.startswith(self.prefixes)


def unit_nets(netlist, units):
    """Nets on a unit cell that are not named inside a unit, with whether a cell outside the
    units is on them too."""
    nets = {}
    for name, (_, pins, _, _) in netlist.instances.items():
        if units.holds(name):
            for net, _ in pins.values():
                if not units.holds(net):
                    nets.setdefault(net, False)
    for name, (_, pins, _, _) in netlist.instances.items():
        if not units.holds(name):
            for net, _ in pins.values():
                if net in nets:
                    nets[net] = True
    return nets


def boundary(netlist, units, ports):
    """Nets that join a unit cell to a cell outside the units or to a port."""
    return {net for net, outside in unit_nets(netlist, units).items()
            if outside or net.split("[")[0] in ports}


def signature(netlist, units, net):
    """The unit registers that a boundary net reaches through the units' logic, forward from a net
    that the units read and backward to a net that they drive."""
    found = set()
    seen = set()
    frontier = [net]
    forward = not units.holds(netlist.driver.get(net, ("", ""))[0])
    while frontier:
        current = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if forward:
            cells = [name for name, _ in netlist.loads[current] if units.holds(name)]
        else:
            cells = [netlist.driver[current][0]] if current in netlist.driver else []
            cells = [name for name in cells if units.holds(name)]
        for name in cells:
            master, pins, _, _ = netlist.instances[name]
            if is_register(master):
                found.add(name)
                continue
            for pin, (other, _) in pins.items():
                if (pin in OUTPUTS) == forward:
                    frontier.append(other)
    return ("reads" if forward else "drives", frozenset(found))


def outside_signature(netlist, units, net, forward):
    """The registers outside the units, and ports, that a boundary net comes from (for a net that
    the units read) or goes to (for one that they drive), through the outside logic."""
    found = set()
    seen = set()
    frontier = [net]
    while frontier:
        current = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if forward:
            ends = [netlist.driver[current]] if current in netlist.driver else []
            if not ends:
                found.add(current)
        else:
            ends = list(netlist.loads[current])
        for name, _ in ends:
            if units.holds(name):
                continue
            master, pins, _, _ = netlist.instances[name]
            if is_register(master) or master.startswith("fakeram"):
                found.add(name)
                continue
            for pin, (other, _) in pins.items():
                if (pin in OUTPUTS) != forward:
                    frontier.append(other)
    return frozenset(found)


def full_signature(netlist, units, net):
    inside = signature(netlist, units, net)
    return inside, outside_signature(netlist, units, net, inside[0] == "reads")


def similarity(first, second):
    return len(first & second) / max(1, len(first | second))


def closest(unit_side, outside, base_signatures):
    """The start netlist's net of the same direction whose unit and outside registers overlap
    most with the new net's, since the RTL change moves some unit registers and the fresh
    synthesis restructures some outside logic."""
    direction, registers = unit_side
    scores = sorted(((similarity(registers, other_unit[1]) + similarity(outside, other_outside), net)
                     for net, (other_unit, other_outside) in base_signatures.items()
                     if other_unit[0] == direction and registers & other_unit[1] and outside & other_outside),
                    reverse=True)
    if not scores or scores[0][0] < 1.0 or (len(scores) > 1 and scores[0][0] == scores[1][0]):
        return {net for score, net in scores[:2] if scores and score == scores[0][0] and score >= 1.0}
    return {scores[0][1]}


def map_boundary(base, synth, units, ports):
    """Each boundary net of the new units, named as the start netlist names it: by itself where
    it has a name of its own, by a named cell outside the units on the same pin, else by the unit
    registers it reaches."""
    base_nets = boundary(base, units, ports)
    synth_nets = boundary(synth, units, ports)
    mapping = {net: net for net in synth_nets if net in base_nets and not ANONYMOUS.match(net)}
    base_signatures = {net: full_signature(base, units, net) for net in base_nets - set(mapping.values())}
    for net in sorted(synth_nets - set(mapping)):
        candidates = set()
        ends = list(synth.loads[net]) + ([synth.driver[net]] if net in synth.driver else [])
        for name, pin in ends:
            if units.holds(name) or ANONYMOUS.match(name) or name not in base.instances:
                continue
            if pin in base.instances[name][1]:
                candidates.add(base.net(name, pin))
        if not candidates:
            candidates = closest(*full_signature(synth, units, net), base_signatures)
        if len(candidates) != 1:
            raise ValueError(f"boundary net {net} matches {len(candidates)} nets of the start netlist")
        mapping[net] = candidates.pop()
    # Synthesis may give two units their own copy of a net that the start netlist shares (the clk
    # reset, for one). Such copies come from the same outside registers and ports.
    shared = defaultdict(list)
    for net, base_net in mapping.items():
        shared[base_net].append(net)
    for base_net, nets in shared.items():
        if len(nets) > 1 and len({outside_signature(synth, units, net, True) for net in nets}) != 1:
            raise ValueError(f"boundary nets {', '.join(nets)} of the new netlist match one net {base_net} of the start netlist")
        if len(nets) > 1:
            print(f"reference netlist: {', '.join(nets)} are copies of {base_net}")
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
    parser.add_argument("--unit", action="append", help="a unit taken whole from the new netlist (default u_tap)")
    options = parser.parse_args()
    units = Units(options.unit or ["u_tap"])

    try:
        base = Netlist(options.base)
        synth = Netlist(options.synth)
        lines = list(base.lines)
        wires, added = add_gates(base, synth, lines, options.macros)
        ports = set(re.findall(r"^  (?:input|output)(?: \[\d+:\d+\])? (\S+);$", "\n".join(base.lines[:400]), re.M))
        mapping = map_boundary(base, synth, units, ports)
    except (OSError, ValueError, KeyError) as error:
        print(f"reference netlist: FAIL {error}")
        return 1

    # Units
    # The start netlist's unit cells and wires go, and the new units' come in on the start
    # netlist's boundary nets. A net that joins only new unit cells and has no unit name gets a
    # name of its own, so that it meets no net of the start netlist.
    dropped = set()
    for name, (_, _, first, last) in base.instances.items():
        if units.holds(name):
            dropped.update(range(first, last + 1))
    for index, line in enumerate(lines):
        wire = WIRE.match(line)
        if wire and units.holds(wire.group(1)):
            dropped.add(index)
    inner = {net: f"\\eco_reference.{net.lstrip(chr(92))}" for net, outside in unit_nets(synth, units).items()
             if not outside and net not in mapping and net.split("[")[0] not in ports and not CONSTANT.match(net)}
    unit_cells = 0
    for name, (master, pins, first, last) in synth.instances.items():
        if not units.holds(name):
            continue
        unit_cells += 1
        added.append(synth.lines[first])
        for pin_line in synth.lines[first + 1:last]:
            pin = PIN.match(pin_line)
            net = pin.group(2).strip()
            added.append(f"    .{pin.group(1)}({mapping.get(net, inner.get(net, net))} ){pin.group(3)}")
        added.append("  );")
    wires += [line for line in synth.lines if units.holds((WIRE.match(line) or ["", ""])[1])]
    wires += [f"  wire {net} ;" for net in sorted(inner.values())]

    end = max(index for index, line in enumerate(lines) if line.strip() == "endmodule")
    kept = [line for index, line in enumerate(lines[:end]) if index not in dropped]
    first_wire = next(index for index, line in enumerate(kept) if line.startswith("  wire "))
    kept[first_wire:first_wire] = wires
    output = kept + added + lines[end:]
    header = (f"// generated by flow/eco/reference_netlist.py from {options.base}, with the "
              f"{options.macros} SRAM clock gates and the units {', '.join(options.unit or ['u_tap'])} of {options.synth}")
    with open(options.out, "w") as handle:
        handle.write(header + "\n" + "\n".join(output))
    renamed = sum(1 for net, base_net in mapping.items() if net != base_net)
    print(f"reference netlist: {options.macros} gates and {unit_cells} unit cells from {options.synth} "
          f"({len(mapping)} boundary nets, {renamed} renamed), written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
