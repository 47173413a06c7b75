#!/usr/bin/env python3
"""Traces the scan chains of a stitched rlm DEF and holds them to the test targets; exits 1 on a violation."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import spare_cells  # noqa: E402

CHAIN_COUNT = 16
HOP_LIMIT_UM = 30.0
SCAN_CLOCKS = ("clk", "ring_clk")
SPARE_PREFIX = spare_cells.PREFIX
SPARE_TIED_PINS = ("CLK", "D", "SI", "SE")
FIRST_STAGE = re.compile(r"_sync\.stage1(\[\d+\])?\$")


def read_lefs(paths):
    sizes = {}
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    directions[macro] = {}
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[:1] == ["PIN"] and macro:
                    pin = words[1]
                elif words[:1] == ["DIRECTION"] and macro and pin:
                    directions[macro][pin] = words[1]
    return sizes, directions


def read_def(path):
    design = {"components": {}, "nets": {}, "ports": {}, "die": []}
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                statement = ""
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    store(design, section, statement)
                    statement = ""
    return design


def store(design, section, statement):
    words = statement.split()
    if words[0] != "-":
        return
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        design["components"][name] = {
            "master": words[2],
            "x": float(place.group(1)) if place else None,
            "y": float(place.group(2)) if place else None,
        }
    elif section == "PINS":
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        design["ports"][name] = direction.group(1) if direction else None
    elif section == "NETS":
        # Connections come before the first option, so that a routed DEF's wire points are skipped
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
        design["nets"][name] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in connections]


class Netlist:
    def __init__(self, design, sizes, directions):
        self.design = design
        self.sizes = sizes
        self.directions = directions
        self.net_of = {}
        self.driver = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if design["ports"].get(pin) == "INPUT":
                        self.driver[net] = (inst, pin)
                elif self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def direction(self, inst, pin):
        return self.directions.get(self.master(inst), {}).get(pin)

    def center(self, inst):
        cell = self.design["components"][inst]
        width, height = self.sizes.get(cell["master"], (0.0, 0.0))
        unit = self.design["units"]
        return cell["x"] / unit + width / 2, cell["y"] / unit + height / 2

    def clock_root(self, net, inverted=False, depth=0):
        """Clock port behind a net and whether it arrives inverted."""
        driver = self.driver.get(net)
        if driver is None or depth > 64:
            return None, inverted
        inst, pin = driver
        if inst == "PIN":
            return pin, inverted
        master = self.master(inst)
        if master.startswith("ICG"):
            return self.clock_root(self.net_of.get((inst, "CLK")), inverted, depth + 1)
        if master.startswith(("BUF", "HB")):
            return self.clock_root(self.net_of.get((inst, "A")), inverted, depth + 1)
        if master.startswith("INV"):
            return self.clock_root(self.net_of.get((inst, "A")), not inverted, depth + 1)
        return None, inverted

    def scan_loads(self, net, depth=0, inverted=False):
        """Scan elements fed by a net, through buffers and inverters: flop SI pins, latch D pins and
        scan_out ports, each with whether it sees the net inverted. Timing repair after the tree
        can put an inverter pair on a scan path."""
        found = []
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inverted))
                continue
            master = self.master(inst)
            if master.startswith("SDF") and pin == "SI":
                found.append(("flop", inst, inverted))
            elif master.startswith("DLL") and pin == "D":
                found.append(("latch", inst, inverted))
            elif master.startswith(("BUF", "HB")) and pin == "A" and depth < 16:
                found += self.scan_loads(self.net_of.get((inst, "Y")), depth + 1, inverted)
            elif master.startswith("INV") and pin == "A" and depth < 16:
                found += self.scan_loads(self.net_of.get((inst, "Y")), depth + 1, not inverted)
        return found


def trace(netlist, index, faults):
    """The elements of one chain from scan_in to scan_out, latches included."""
    elements = []
    net = netlist.net_of.get(("PIN", f"scan_in[{index}]"))
    seen = set()
    while True:
        loads = netlist.scan_loads(net) if net else []
        if len(loads) != 1:
            faults.append(f"chain {index}: {len(loads)} scan loads after {elements[-1][1] if elements else 'scan_in'}")
            return elements, None
        kind, name, inverted = loads[0]
        if inverted:
            faults.append(f"chain {index}: an odd number of inverters before {name}")
        if kind == "port":
            return elements, name
        if name in seen:
            faults.append(f"chain {index}: loops back to {name}")
            return elements, None
        seen.add(name)
        elements.append((kind, name))
        net = netlist.net_of.get((name, "QN" if kind == "flop" else "Q"))


def read_handoff(path):
    rows = {}
    with open(path) as handoff:
        for line in handoff:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, inst, clock, lockup, parity = line.split()
            rows.setdefault(int(chain), []).append((int(position), inst, clock, lockup, int(parity)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--chains", help="chain order written by the stitch stage, checked against the DEF")
    options = parser.parse_args()

    lefs = glob.glob(os.path.join(options.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += [os.path.join(options.platform, "lef", name + ".lef")
             for name in ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x32")]
    sizes, directions = read_lefs(lefs)
    design = read_def(options.def_path)
    netlist = Netlist(design, sizes, directions)
    faults = []

    # Inner corner of the L
    unit = design["units"]
    die = [(x / unit, y / unit) for x, y in design["die"]]
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    inner = [(x, y) for x, y in die if 0 < x < width and 0 < y < height]
    if len(inner) != 1:
        faults.append(f"outline has {len(inner)} inner corners, not an L")
        corner_x, corner_y = width, height
    else:
        corner_x, corner_y = inner[0]

    def region(point):
        x, y = point
        if y > corner_y:
            return "arm"
        return "under the notch" if x > corner_x else "band"

    def side(point):
        x, y = point
        if y > corner_y:
            return "arm"
        if x > corner_x:
            return "east"
        return None

    # Trace every chain
    chains = []
    for index in range(CHAIN_COUNT):
        elements, port = trace(netlist, index, faults)
        if port is not None and port != f"scan_out[{index}]":
            faults.append(f"chain {index}: ends at {port}")
        chains.append(elements)

    # Taken spare flops, each with the chain that the order lists it in, or None
    handoff = read_handoff(options.chains) if options.chains else None
    if handoff is not None:
        listed = {row[1]: index for index, rows in handoff.items() for row in rows}
    else:
        listed = {name: index for index, chain in enumerate(chains) for kind, name in chain if kind == "flop"}
    spare_flops = sorted(name for name, cell in design["components"].items()
                         if name.startswith(SPARE_PREFIX) and cell["master"].startswith(("SDF", "DFF")))
    taken = {}
    for name in spare_flops:
        match = spare_cells.GROUP_NAME.match(name)
        if not match:
            faults.append(f"spare flop {name}: not spare_gNN_<role><index>")
            continue
        inputs = [pin for pin, direction in directions.get(netlist.master(name), {}).items() if direction == "INPUT"]
        if spare_cells.is_taken(match.group(1), [netlist.net_of.get((name, pin)) for pin in inputs]):
            taken[name] = listed.get(name)

    scan_flops = {name for name, cell in design["components"].items()
                  if cell["master"].startswith("SDF") and not name.startswith(("u_tap.", SPARE_PREFIX))}
    scan_flops |= {name for name, chain in taken.items() if chain is not None}
    chained = [name for chain in chains for kind, name in chain if kind == "flop"]
    lengths = [sum(1 for kind, _ in chain if kind == "flop") for chain in chains]
    if len(set(chained)) != len(chained):
        faults.append("a flop sits in more than one chain")
    missing = scan_flops - set(chained)
    for name in sorted(missing)[:5]:
        faults.append(f"{name}: scan flop in no chain")
    if len(missing) > 5:
        faults.append(f"{len(missing) - 5} more scan flops in no chain")
    if not chained or max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")

    # Clocks, lockups, ends, hops and the inner corner
    lockups = 0
    hops = []
    for index, chain in enumerate(chains):
        flops = [name for kind, name in chain if kind == "flop"]
        for name in flops:
            if name.startswith("u_tap."):
                faults.append(f"chain {index}: TAP flop {name}")
        if flops and FIRST_STAGE.search(flops[-1]):
            faults.append(f"chain {index}: ends on the synchronizer first stage {flops[-1]}")

        clocks = {}
        for name in flops:
            clock, inverted = netlist.clock_root(netlist.net_of.get((name, "CLK")))
            if clock not in SCAN_CLOCKS or inverted:
                faults.append(f"chain {index}: {name} clocked from {clock}{' inverted' if inverted else ''}")
            clocks[name] = clock

        previous = None
        latches = []
        crossings = 0
        last_side = None
        lockup_after = set()
        for kind, name in chain:
            if kind == "latch":
                latches.append(name)
                continue
            if previous is not None:
                change = clocks[previous] != clocks[name]
                if change and len(latches) != 1:
                    faults.append(f"chain {index}: {previous} to {name} changes clock with {len(latches)} lockup latches")
                if not change and latches:
                    faults.append(f"chain {index}: lockup latch {latches[0]} between flops of one clock")
                for latch in latches:
                    clock, inverted = netlist.clock_root(netlist.net_of.get((latch, "CLK")))
                    if clock != clocks[previous] or inverted:
                        faults.append(f"chain {index}: lockup {latch} clocked from {clock}"
                                      f"{' inverted' if inverted else ''}, not by the launching {clocks[previous]}")
                lockups += len(latches)
                if latches:
                    lockup_after.add(previous)
                length = sum(abs(a - b) for a, b in zip(netlist.center(previous), netlist.center(name)))
                hops.append((length, index, previous, name))
            elif latches:
                faults.append(f"chain {index}: lockup latch before the first flop")
            where = side(netlist.center(name))
            if where and last_side and where != last_side:
                crossings += 1
            last_side = where or last_side
            previous = name
            latches = []
        if latches:
            faults.append(f"chain {index}: lockup latch after the last flop")
        if crossings > 1:
            faults.append(f"chain {index}: passes the inner corner {crossings} times")

        # Hand-off order, clocks, lockups and parity
        if handoff is not None:
            rows = handoff.get(index, [])
            if len(rows) != len(flops):
                faults.append(f"chain {index}: hand-off lists {len(rows)} flops, the DEF {len(flops)}")
            for (position, inst, clock, lockup, parity), name in zip(rows, flops):
                wanted = (position, name, clocks[name], "yes" if name in lockup_after else "no", position + 1 & 1)
                if (position, inst, clock, lockup, parity) != wanted:
                    faults.append(f"chain {index} position {position}: hand-off row {inst} {clock} {lockup} "
                                  f"{parity} differs from the DEF")
                    break

    # Spare flops
    # A spare is taken once any of its input pins is on a net other than its group's tie net. A free
    # spare flop keeps CLK, D, SI and SE on a tie. A taken one keeps SE and SI on a tie unless the
    # chain order lists it, and its CLK must have left the tie.
    def source_of(net):
        driver = netlist.driver.get(net)
        if driver is None:
            return "no driver"
        if driver[0] == "PIN":
            return "a port"
        return None if netlist.master(driver[0]).startswith(("TIELO", "TIEHI")) else "/".join(driver)

    taken_lines = []
    for name in spare_flops:
        pins = [pin for pin in SPARE_TIED_PINS if netlist.direction(name, pin) == "INPUT"]
        if "CLK" not in pins or "D" not in pins:
            faults.append(f"spare flop {name}: {netlist.master(name)} has no CLK or D pin in the LEFs")
        if name in taken:
            chain = taken[name]
            taken_lines.append(f"taken spare flop {name}, " + ("off the chains" if chain is None else f"in chain {chain}"))
            for pin in pins:
                net = netlist.net_of.get((name, pin))
                if net is None:
                    faults.append(f"taken spare flop {name}: {pin} open")
                elif pin == "CLK" and source_of(net) is None:
                    faults.append(f"taken spare flop {name}: CLK on the tie net {net}")
                elif pin in ("SE", "SI") and chain is None and source_of(net) is not None:
                    faults.append(f"taken spare flop {name}: {pin} on {net} from {source_of(net)}, not tied, "
                                  f"and the flop is in no chain of the order")
            continue
        for pin in pins:
            net = netlist.net_of.get((name, pin))
            if net is None:
                faults.append(f"spare flop {name}: {pin} open, not tied")
            elif source_of(net) is not None:
                faults.append(f"spare flop {name}: {pin} on {net} from {source_of(net)}, not tied")

    long_hops = sorted((hop for hop in hops if hop[0] > HOP_LIMIT_UM), reverse=True)
    print(f"chains {sum(1 for chain in chains if chain)}")
    print(f"chain_lengths {' '.join(str(length) for length in lengths)}")
    print(f"scan_flops {len(scan_flops)}")
    print(f"lockup_latches {lockups}")
    print(f"spare_flops {len(spare_flops)}")
    for line in taken_lines:
        print(line)
    print(f"longest_hop_um {max(hop[0] for hop in hops):.1f}" if hops else "longest_hop_um 0")
    print(f"flop_to_flop_um {sum(hop[0] for hop in hops):.0f}")
    print(f"hops_over_{HOP_LIMIT_UM:.0f}_um {len(long_hops)}")
    for length, index, source, target in long_hops:
        regions = [region(netlist.center(name)) for name in (source, target)]
        where = regions[0] if regions[0] == regions[1] else " to ".join(regions)
        print(f"  chain {index}: {length:.1f} um from {source} to {target}, {where}")
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL {len(faults) - 40} more faults")
    print("chain check: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
