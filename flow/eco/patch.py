#!/usr/bin/env python3
"""Logic patch from the start database to a new netlist, found by random simulation of both.

Every register's stored bit, every input port and every macro output is a random word keyed by
name, the same word in both netlists, so that a net of either netlist gets a signature: its value
over all the words. A register whose D signature differs between the two has changed. Its new cone
is copied from the new netlist down to the first nets whose signature, or its complement, the
database already has. Then the cells that nothing reads any more are swept. A false match needs a
collision of 1024-bit words, and the equivalence check of the patched netlist would catch it.
"""

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

WIDTH = 3584
MASK = (1 << WIDTH) - 1
PREFIX = "eco_"
INVERTER = "INVx1_ASAP7_75t_L"


class PatchError(Exception):
    pass


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clocks = set()
        self.state = None
        self.gate = False

    def direction(self, pin):
        return self.directions.get(pin) or self.directions.get(re.sub(r"\[\d+\]$", "", pin))

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


GROUP = re.compile(r'\s*(\w+)\s*\((.*)\)\s*\{')
ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*"?(.*?)"?\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            read_library(library, cells)
    return cells


def read_library(lines, cells):
    stack = []
    cell = pin = None
    for line in lines:
        group = GROUP.match(line)
        if group:
            kind, argument = group.groups()
            argument = argument.strip().strip('"')
            stack.append(kind)
            if kind == "cell":
                cell = cells.setdefault(argument, Cell(argument))
            elif kind in ("pin", "bus") and cell and len(stack) == 3:
                pin = argument
            elif kind in ("ff", "latch") and cell:
                cell.state = {"kind": kind, "variables": [name.strip() for name in argument.split(",")]}
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute and cell:
                key, value = attribute.groups()
                where = stack[-1] if stack else None
                if where in ("pin", "bus") and len(stack) == 3:
                    if key == "direction":
                        cell.directions[pin] = value
                    elif key == "function":
                        cell.functions[pin] = value
                    elif key == "clock" and value == "true":
                        cell.clocks.add(pin)
                elif where in ("ff", "latch"):
                    cell.state[key] = value
                elif where == "cell" and key == "clock_gating_integrated_cell":
                    cell.gate = True
        for _ in range(line.count("}")):
            if stack:
                kind = stack.pop()
                if kind == "cell":
                    cell = None


TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|([!'*&+|^()]))")


def compile_function(text, where):
    """A Liberty function as Python source over the dictionary p of pin words."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            raise PatchError(f"{where}: unparsed function \"{text}\" at \"{text[position:]}\"")
        tokens.append(match.group(1) or match.group(2) or match.group(3))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

    def unary():
        token = peek()
        if token == "!":
            take()
            result = f"(MASK ^ {unary()})"
        elif token == "(":
            take()
            result = disjunction()
            if take() != ")":
                raise PatchError(f"{where}: unbalanced function \"{text}\"")
        elif token in ("0", "1"):
            take()
            result = "MASK" if token == "1" else "0"
        elif token and re.match(r"[A-Za-z_]", token):
            take()
            result = f"p[{token!r}]"
        else:
            raise PatchError(f"{where}: unparsed function \"{text}\"")
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def exclusive():
        result = unary()
        while peek() == "^":
            take()
            result = f"({result} ^ {unary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    source = disjunction()
    if peek() is not None:
        raise PatchError(f"{where}: unparsed function \"{text}\"")
    return source


class Library:
    def __init__(self, cells):
        self.cells = cells
        self.compiled = {}

    def cell(self, master):
        if master not in self.cells:
            raise PatchError(f"no Liberty cell {master}")
        return self.cells[master]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.cell(master).functions.get(pin)
            if text is None:
                raise PatchError(f"{master}/{pin}: output without a function")
            self.compiled[key] = eval(f"lambda p: {compile_function(text, f'{master}/{pin}')}", {"MASK": MASK})
        return self.compiled[key]

    def kind(self, master):
        cell = self.cell(master)
        if cell.gate:
            return "gate"
        if cell.state:
            return "flop" if cell.state["kind"] == "ff" else "latch"
        if cell.outputs and all(pin in cell.functions for pin in cell.outputs):
            return "logic"
        if cell.outputs:
            return "macro"
        return "other"


# Netlists

class Netlist:
    """Flat netlist: ports by bit, instances with their pin-to-net maps."""

    def __init__(self, label):
        self.label = label
        self.ports = {}
        self.port_net = {}
        self.insts = {}

    def drivers_and_loads(self, library):
        drivers = {}
        loads = defaultdict(list)
        for port, direction in self.ports.items():
            net = self.port_net.get(port)
            if net is None:
                continue
            if direction == "input":
                drivers[net] = ("PORT", port)
            else:
                loads[net].append(("PORT", port))
        for name, (master, pins) in self.insts.items():
            cell = library.cell(master)
            for pin, net in pins.items():
                direction = cell.direction(pin)
                if direction == "output":
                    if net in drivers:
                        raise PatchError(f"{self.label}: net {net} has several drivers")
                    drivers[net] = (name, pin)
                elif direction in ("input", "inout"):
                    loads[net].append((name, pin))
                else:
                    raise PatchError(f"{self.label}: {master} has no pin {pin}")
        return drivers, loads


VERILOG_TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bB][01]+)|(\[\s*\d+\s*(?::\s*\d+\s*)?\])|(.))", re.S)


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in VERILOG_TOKEN.finditer(text):
        escaped, plain, constant, select, other = match.groups()
        if escaped:
            yield "id", escaped[1:]
        elif plain:
            yield "id", plain
        elif constant:
            yield "const", constant
        elif select:
            yield "select", select
        elif other and not other.isspace():
            yield "punct", other


def read_verilog(path, library):
    """A flat structural netlist as synthesis writes it."""
    with open(path) as source:
        tokens = list(verilog_tokens(source.read()))
    netlist = Netlist(path)
    vectors = {}
    position = 0

    def expect(kind, value=None):
        nonlocal position
        token = tokens[position]
        if token[0] != kind or (value is not None and token[1] != value):
            raise PatchError(f"{path}: expected {value or kind}, found {token[1]}")
        position += 1
        return token[1]

    def bits(name, select):
        numbers = [int(n) for n in re.findall(r"\d+", select)]
        if len(numbers) == 1:
            return [f"{name}[{numbers[0]}]"]
        high, low = numbers
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def expression():
        nonlocal position
        kind, value = tokens[position]
        if kind == "punct" and value == "{":
            position += 1
            nets = []
            while tokens[position] != ("punct", "}"):
                nets += expression()
                if tokens[position] == ("punct", ","):
                    position += 1
            position += 1
            return nets
        if kind == "const":
            position += 1
            digits = value.split("'")[1][1:]
            return [f"<const{digit}>" for digit in digits]
        if kind == "id":
            position += 1
            if tokens[position][0] == "select":
                select = tokens[position][1]
                position += 1
                return bits(value, select)
            if value in vectors:
                return bits(value, vectors[value])
            return [value]
        raise PatchError(f"{path}: unexpected {value} in a connection")

    while position < len(tokens):
        kind, value = tokens[position]
        if kind == "id" and value == "module":
            while tokens[position] != ("punct", ";"):
                position += 1
            position += 1
        elif kind == "id" and value in ("input", "output", "inout", "wire"):
            position += 1
            select = None
            if tokens[position][0] == "select":
                select = tokens[position][1]
                position += 1
            while True:
                name = expect("id")
                if select:
                    vectors[name] = select
                if value != "wire":
                    for bit in (bits(name, select) if select else [name]):
                        netlist.ports[bit] = value
                        netlist.port_net[bit] = bit
                if tokens[position] == ("punct", ","):
                    position += 1
                    continue
                expect("punct", ";")
                break
        elif kind == "id" and value == "assign":
            raise PatchError(f"{path}: assign statements are not read")
        elif kind == "id" and value == "endmodule":
            position += 1
        elif kind == "id":
            master = value
            position += 1
            name = expect("id")
            expect("punct", "(")
            pins = {}
            while tokens[position] != ("punct", ")"):
                expect("punct", ".")
                pin = expect("id")
                expect("punct", "(")
                nets = [] if tokens[position] == ("punct", ")") else expression()
                expect("punct", ")")
                if len(nets) == 1:
                    pins[pin] = nets[0]
                elif nets:
                    for offset, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
                if tokens[position] == ("punct", ","):
                    position += 1
            expect("punct", ")")
            expect("punct", ";")
            if not pins and master not in library.cells:
                continue
            library.cell(master)
            netlist.insts[name] = (master, pins)
        else:
            raise PatchError(f"{path}: unexpected {value}")
    return netlist


def read_dump(path, library):
    """The start database as logic.tcl lists it: ports, then instances with pin and net pairs."""
    netlist = Netlist(path)
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "port" and len(words) == 4:
                netlist.ports[words[1]] = words[2].lower()
                if words[3] != "-":
                    netlist.port_net[words[1]] = words[3]
            elif words[0] == "inst" and len(words) % 2 == 1:
                library.cell(words[2])
                pins = {pin: net for pin, net in zip(words[3::2], words[4::2]) if net != "-"}
                netlist.insts[words[1]] = (words[2], pins)
            else:
                raise PatchError(f"{path}:{number}: unparsed line")
    return netlist


# Signatures

def word(key):
    """3584 patterns of one variable: 1024 at even odds, then 512 each with ones at 1/4, 1/16 and
    15/16, then 1024 in which every bus holds a small number. The sparse and dense ones reach
    counters at their ends, and the small numbers reach address decoders, which even odds hit
    about once in 2^16 patterns."""
    stream = hashlib.shake_256(key.encode()).digest(896)
    parts = [int.from_bytes(stream[i:i + 64], "little") for i in range(128, 768, 64)]
    value = int.from_bytes(stream[:128], "little")
    value |= (parts[0] & parts[1]) << 1024
    value |= (parts[2] & parts[3] & parts[4] & parts[5]) << 1536
    value |= (parts[6] | parts[7] | parts[8] | parts[9]) << 2048
    value |= (int.from_bytes(stream[768:896], "little") & small_number_mask(key)) << 2560
    return value


SMALL = (1 << 1024) - 1
BIT = re.compile(r"^(.*)\[(\d+)\]$")
bus_masks = {}


def small_number_mask(key):
    """Patterns in which a bus bit may be 1. In half of them, chosen anew for each bus, bit i is
    free only where the bus has more than i bits in use, which halves from bit to bit, so that the
    bus holds 0 to 3 most often. In the other half every bit is free, so that the data beside a
    small address still varies."""
    bit = BIT.match(key)
    if not bit:
        return SMALL
    base, index = bit.group(1), int(bit.group(2))
    if base not in bus_masks:
        stream = hashlib.shake_256(("bus " + base).encode()).digest(128 * 17)
        words = [int.from_bytes(stream[128 * i:128 * (i + 1)], "little") for i in range(17)]
        free = SMALL ^ words[16]
        masks = [SMALL]
        for i in range(16):
            masks.append(masks[-1] & words[i])
        bus_masks[base] = [mask | free for mask in masks] + [free]
    masks = bus_masks[base]
    return masks[min(index, 16)]


def plain(name):
    return name.replace("\\", "")


def register_key(name):
    return re.sub(r"\$_[A-Za-z0-9_]+_$", "", plain(name))


class Design:
    """A netlist with its signatures, registers and clock network."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.drivers, self.loads = netlist.drivers_and_loads(library)
        self.kinds = {name: library.kind(master) for name, (master, _) in netlist.insts.items()}
        self.registers = {}
        for name, kind in self.kinds.items():
            if kind == "flop":
                key = register_key(name)
                if key in self.registers:
                    raise PatchError(f"{netlist.label}: registers {self.registers[key]} and {name} share the name {key}")
                self.registers[key] = name
        self.signature = {}
        self.supports = {}
        self.order = []
        self.simulate()

    def state_words(self, name, master):
        """Output words of a flop or latch whose stored bit is the word of its key."""
        cell = self.library.cell(master)
        key = ("register " + register_key(name)) if cell.state["kind"] == "ff" else ("latch " + plain(name))
        value = word(key)
        first, second = (cell.state["variables"] + [None, None])[:2]
        inverted = False
        if cell.state["kind"] == "ff":
            expression = cell.state.get("next_state", "")
            source = compile_function(expression, f"{master} next_state")
            pattern = word("pattern D")
            pins = defaultdict(lambda: word("pattern other"))
            pins.update({"D": pattern, "SE": 0})
            result = eval(f"lambda p: {source}", {"MASK": MASK})(pins)
            if result == MASK ^ pattern:
                inverted = True
            elif result != pattern:
                raise PatchError(f"{master}: next state is neither D nor its complement with SE low")
        stored = MASK ^ value if inverted else value
        words = {first: stored}
        if second:
            words[second] = MASK ^ stored
        outputs = {}
        for pin in self.library.cell(master).outputs:
            outputs[pin] = self.library.function(master, pin)(words)
        return outputs

    def simulate(self):
        signature = self.signature
        netlist = self.netlist
        signature["<const0>"] = 0
        signature["<const1>"] = MASK
        for port, direction in netlist.ports.items():
            if direction == "input" and port in netlist.port_net:
                signature[netlist.port_net[port]] = word("port " + port)
        for name, (master, pins) in netlist.insts.items():
            kind = self.kinds[name]
            cell = self.library.cell(master)
            if kind in ("flop", "latch"):
                for pin, value in self.state_words(name, master).items():
                    if pin in pins:
                        signature[pins[pin]] = value
            elif kind in ("gate", "macro"):
                for pin in pins:
                    if cell.direction(pin) == "output":
                        signature[pins[pin]] = word(f"output {plain(name)}/{pin}")

        # Logic in topological order, by depth-first search from every unsolved net
        for net in list(self.drivers):
            if net in signature:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in signature:
                    stack.pop()
                    continue
                driver = self.drivers.get(current)
                if driver is None:
                    signature[current] = None
                    stack.pop()
                    continue
                name, _ = driver
                master, pins = netlist.insts[name]
                if self.kinds[name] != "logic":
                    raise PatchError(f"{netlist.label}: net {current} driven by {name} ({master}) has no value")
                cell = self.library.cell(master)
                missing = [pins[pin] for pin in pins
                           if cell.direction(pin) == "input" and pins[pin] not in signature]
                if missing:
                    if len(stack) > len(netlist.insts):
                        raise PatchError(f"{netlist.label}: combinational loop through {name}")
                    stack.extend(missing)
                    continue
                inputs = defaultdict(int)
                for pin, pin_net in pins.items():
                    if cell.direction(pin) == "input":
                        if signature[pin_net] is None:
                            raise PatchError(f"{netlist.label}: {name}/{pin} reads the undriven net {pin_net}")
                        inputs[pin] = signature[pin_net]
                for pin in cell.outputs:
                    if pin in pins:
                        signature[pins[pin]] = self.library.function(master, pin)(inputs)
                self.order.append(name)
                stack.pop()

    def reached_from(self, keys):
        """Nets whose cone holds a register of the given keys."""
        reached = set()
        for key in keys:
            master, pins = self.netlist.insts[self.registers[key]]
            cell = self.library.cell(master)
            reached.update(pins[pin] for pin in cell.outputs if pin in pins)
        for name in self.order:
            master, pins = self.netlist.insts[name]
            cell = self.library.cell(master)
            if any(pins[pin] in reached for pin in pins if cell.direction(pin) == "input"):
                reached.update(pins[pin] for pin in cell.outputs if pin in pins)
        return reached

    def support(self, net):
        """Keys of the registers, ports and macro outputs that a net's cone reads."""
        if net in self.supports:
            return self.supports[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.supports[current] = frozenset()
            elif driver[0] == "PORT":
                self.supports[current] = frozenset(["port " + driver[1]])
            elif self.kinds[driver[0]] != "logic":
                name = driver[0]
                key = "register " + register_key(name) if self.kinds[name] == "flop" else plain(name)
                self.supports[current] = frozenset([key])
            else:
                master, pins = self.netlist.insts[driver[0]]
                cell = self.library.cell(master)
                inputs = [pins[pin] for pin in pins if cell.direction(pin) == "input"]
                missing = [input_net for input_net in inputs if input_net not in self.supports]
                if missing:
                    stack.extend(missing)
                    continue
                self.supports[current] = frozenset().union(*(self.supports[n] for n in inputs))
            stack.pop()
        return self.supports[net]

    def pin_signature(self, name, pin):
        net = self.netlist.insts[name][1].get(pin)
        return None if net is None else self.signature.get(net)

    def clock_source(self, net):
        """Clock port, clock gates and inversion behind a clock net, as a tuple."""
        gates = []
        inverted = False
        for _ in range(100):
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", plain(net))
            name, pin = driver
            if name == "PORT":
                return ("port", pin, *reversed(gates)) + (("inverted",) if inverted else ())
            master, pins = self.netlist.insts[name]
            cell = self.library.cell(master)
            inputs = [p for p in pins if cell.direction(p) == "input"]
            if cell.gate:
                gates.append(plain(name))
                net = pins.get(next(iter(cell.clocks)))
            elif self.kinds[name] == "logic" and len(inputs) == 1:
                probe = word("clock probe")
                if self.library.function(master, cell.outputs[0])({inputs[0]: probe}) == MASK ^ probe:
                    inverted = not inverted
                net = pins[inputs[0]]
            else:
                return ("logic", plain(name))
        return ("too deep", plain(net))

    def clock_nets(self):
        """Nets that reach a clock pin, through buffers, inverters and clock gates."""
        found = set()
        stack = []
        for name, (master, pins) in self.netlist.insts.items():
            cell = self.library.cell(master)
            for pin in cell.clocks:
                if pin in pins:
                    stack.append(pins[pin])
        while stack:
            net = stack.pop()
            if net in found:
                continue
            found.add(net)
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "PORT":
                continue
            master, pins = self.netlist.insts[driver[0]]
            cell = self.library.cell(master)
            if cell.gate:
                stack += [pins[pin] for pin in cell.clocks if pin in pins]
            elif self.kinds[driver[0]] == "logic":
                stack += [pins[pin] for pin in pins if cell.direction(pin) == "input"]
        return found


# Comparison

def endpoints(design, name):
    """Pins of a state element or macro whose signatures must agree: every data input but the scan
    pins, which scan_en holds inactive."""
    master, pins = design.netlist.insts[name]
    cell = design.library.cell(master)
    return {pin for pin in pins
            if cell.direction(pin) == "input" and pin not in cell.clocks and pin not in ("SE", "SI")}


def compare(start, new):
    """Registers, clock gates, macro inputs and outputs whose next value differs. A pin whose cone
    holds a new register, or a register that the new netlist lacks, differs even where the patterns
    never told the two apart."""
    changes = {"changed": [], "new": [], "removed": [], "renamed": [], "clock": [], "notes": []}
    new.reach = new.reached_from(set(new.registers) - set(start.registers))
    start.reach = start.reached_from(set(start.registers) - set(new.registers))

    def differs(old_name, name, pin):
        net = new.netlist.insts[name][1].get(pin)
        old_net = start.netlist.insts[old_name][1].get(pin)
        return (net in new.reach or old_net in start.reach
                or start.pin_signature(old_name, pin) != new.pin_signature(name, pin))

    for key, name in sorted(new.registers.items()):
        if key not in start.registers:
            changes["new"].append(key)
            continue
        old_name = start.registers[key]
        if plain(old_name) != plain(name):
            changes["renamed"].append((plain(old_name), plain(name)))
        old_pins = endpoints(start, old_name)
        new_pins = endpoints(new, name)
        differing = sorted(pin for pin in new_pins & old_pins if differs(old_name, name, pin))
        if new_pins != old_pins:
            changes["notes"].append(f"{key}: pins {sorted(old_pins)} become {sorted(new_pins)}")
            differing = sorted(set(differing) | (new_pins - old_pins))
        if differing:
            changes["changed"].append((key, differing))
        old_clock = start.clock_source(start.netlist.insts[old_name][1].get("CLK"))
        new_clock = new.clock_source(new.netlist.insts[name][1].get("CLK"))
        if old_clock != new_clock:
            changes["clock"].append((key, old_clock, new_clock))
    for key in sorted(set(start.registers) - set(new.registers)):
        changes["removed"].append(key)

    # A register that lost its name would come back as a new one beside a removed one with the
    # same next state, and the patch would copy its cone for nothing
    removed_by_next = {start.pin_signature(start.registers[key], "D"): key for key in changes["removed"]}
    for key in changes["new"]:
        value = new.pin_signature(new.registers[key], "D")
        if value in removed_by_next and value not in (0, MASK):
            raise PatchError(f"{key} of the new netlist has the next state of {removed_by_next[value]}, "
                             f"which it lacks: a register has lost its name")

    # Clock gates and macros by name
    start_by_plain = {plain(name): name for name in start.netlist.insts}
    new_plain = {plain(name) for name in new.netlist.insts}
    for name, kind in sorted(new.kinds.items()):
        if kind not in ("gate", "macro"):
            continue
        old_name = start_by_plain.get(plain(name))
        if old_name is None:
            raise PatchError(f"{plain(name)}: clock gate or macro missing from the start database")
        differing = sorted(pin for pin in endpoints(new, name) & endpoints(start, old_name)
                           if differs(old_name, name, pin))
        if differing:
            changes["changed"].append((plain(name), differing))
    for name, kind in start.kinds.items():
        if kind in ("gate", "macro") and plain(name) not in new_plain:
            raise PatchError(f"{plain(name)}: clock gate or macro missing from the new netlist")

    # Output ports, scan outputs aside
    outputs = []
    for port, direction in sorted(new.netlist.ports.items()):
        if direction != "output" or port.startswith("scan_out"):
            continue
        old_net = start.netlist.port_net.get(port)
        if old_net is None:
            raise PatchError(f"output {port} missing from the start database")
        new_net = new.netlist.port_net[port]
        if (new_net in new.reach or old_net in start.reach
                or start.signature.get(old_net) != new.signature.get(new_net)):
            outputs.append(port)
    changes["outputs"] = outputs
    return changes


# Patch

def unit_of(name):
    return name.rsplit(".", 1)[0] + "." if "." in name else ""


def leaf_of(name):
    return name.rsplit(".", 1)[-1]


def database_name(name):
    """Name as the database keeps it: brackets inside a hierarchical name are escaped."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def new_name(name):
    leaf = leaf_of(name)
    return database_name(unit_of(name) + PREFIX + leaf.lstrip("_") if leaf.startswith("_") else unit_of(name) + PREFIX + leaf)


SCAN_TWIN = re.compile(r"^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$")


class Patch:
    def __init__(self, start, new, changes):
        self.start = start
        self.new = new
        self.changes = changes
        self.library = start.library
        self.commands = []
        self.built = {}
        self.inverted = {}
        self.added_cells = []
        self.added_nets = []
        self.new_flops = []
        self.reused = 0
        self.rejected = 0
        self.clock_nets = start.clock_nets()
        self.by_signature = self.index_start()
        self.names_in_use = set(start.netlist.insts)
        self.nets_in_use = set(start.drivers) | set(start.loads)
        self.scan_enable = start.netlist.port_net.get("scan_en")
        if self.scan_enable is None:
            raise PatchError("the start database has no scan_en port")

    def index_start(self):
        """Start nets by signature, the root of a buffer chain first and clock nets left out."""
        depth = {}

        def buffer_depth(net):
            chain = []
            while net not in depth:
                driver = self.start.drivers.get(net)
                if driver is None or driver[0] == "PORT" or self.start.kinds[driver[0]] != "logic":
                    depth[net] = 0
                    break
                master, pins = self.start.netlist.insts[driver[0]]
                cell = self.library.cell(master)
                inputs = [pins[p] for p in pins if cell.direction(p) == "input"]
                if len(inputs) != 1 or self.start.signature.get(inputs[0]) != self.start.signature.get(net):
                    depth[net] = 0
                    break
                chain.append(net)
                net = inputs[0]
            for link in reversed(chain):
                depth[link] = depth[net] + 1
                net = link
            return depth[chain[0]] if chain else depth[net]

        table = {}
        for net in self.start.drivers:
            value = self.start.signature.get(net)
            if value is None or value in (0, MASK) or net in self.clock_nets or net in self.start.reach:
                continue
            rank = (buffer_depth(net), len(self.start.loads.get(net, [])), net)
            if value not in table or rank < table[value][0]:
                table[value] = (rank, net)
        return {value: net for value, (_, net) in table.items()}

    def emit(self, *words):
        self.commands.append(" ".join(words))

    def create_net(self, name):
        if name in self.nets_in_use:
            raise PatchError(f"net {name} exists already in the start database")
        self.nets_in_use.add(name)
        self.emit("net", name)
        self.added_nets.append(name)
        return name

    def create_inst(self, name, master):
        if name in self.names_in_use:
            raise PatchError(f"instance {name} exists already in the start database")
        self.names_in_use.add(name)
        self.library.cell(master)
        self.emit("inst", name, master)
        self.added_cells.append((name, master))
        return name

    def net_for(self, net, user):
        """Start net that carries the new netlist's net, built where the start has no such value."""
        if net in self.built:
            return self.built[net]
        value = self.new.signature.get(net)
        if value is None:
            raise PatchError(f"{net} is undriven in the new netlist")
        # A start net serves only if it reads the same registers too, since signatures can agree
        # by chance where a rare case, such as one address of a decoder, tells them apart
        if value not in (0, MASK) and net not in self.new.reach:
            match = self.by_signature.get(value)
            if match is not None and self.start.support(match) == self.new.support(net):
                self.reused += 1
                self.built[net] = match
                return self.built[net]
            if match is not None:
                self.rejected += 1
            source = self.by_signature.get(MASK ^ value)
            if source is not None and self.start.support(source) != self.new.support(net):
                self.rejected += 1
                source = None
            if source is not None:
                if source not in self.inverted:
                    inverter = self.create_inst(new_name(f"{unit_of(user)}inv_{len(self.inverted)}"), INVERTER)
                    output = self.create_net(new_name(f"{unit_of(user)}inv_{len(self.inverted)}_y"))
                    self.emit("connect", inverter, "A", source)
                    self.emit("connect", inverter, "Y", output)
                    self.inverted[source] = output
                self.built[net] = self.inverted[source]
                return self.built[net]
        driver = self.new.drivers.get(net)
        if driver is None or driver[0] == "PORT":
            raise PatchError(f"{net}: no start net carries its value")
        name, pin = driver
        master, pins = self.new.netlist.insts[name]
        kind = self.new.kinds[name]
        cell = self.library.cell(master)
        if kind == "flop":
            self.add_flop(name)
            return self.built[net]
        if kind != "logic":
            raise PatchError(f"{net}: driven by {name} ({master}), whose value the start lacks")
        inputs = [p for p in pins if cell.direction(p) == "input"]

        # Buffers of the new netlist are not copied
        if len(inputs) == 1 and self.new.signature[pins[inputs[0]]] == value:
            self.built[net] = self.net_for(pins[inputs[0]], user)
            return self.built[net]
        copy = self.create_inst(new_name(name), master)
        for output in cell.outputs:
            if output in pins:
                self.built[pins[output]] = self.create_net(new_name(plain(pins[output])))
                self.emit("connect", copy, output, self.built[pins[output]])
        for input_pin in inputs:
            self.emit("connect", copy, input_pin, self.net_for(pins[input_pin], name))
        return self.built[net]

    def add_flop(self, name):
        """A new register as the scan twin of its flop, SE on scan_en and SI on its own QN."""
        master, pins = self.new.netlist.insts[name]
        twin = SCAN_TWIN.match(master)
        if twin and not plain(name).startswith("u_tap."):
            master = f"SDF{twin.group(1)}x{twin.group(2)}_ASAP7_75t_{twin.group(3)}"
        flop = self.create_inst(database_name(plain(name)), master)
        cell = self.library.cell(master)
        for output in cell.outputs:
            if output in pins:
                self.built[pins[output]] = self.create_net(new_name(plain(pins[output])))
                self.emit("connect", flop, output, self.built[pins[output]])
        if "SE" in cell.directions:
            self.emit("connect", flop, "SE", self.scan_enable)
            self.emit("connect", flop, "SI", self.built[pins["QN"]])
        self.new_flops.append((plain(name), flop, master))
        self.pending.append((name, flop))

    def build(self):
        self.pending = []
        for key in self.changes["new"]:
            name = self.new.registers[key]
            self.add_flop(name)
        rewired = []
        for key, pins in self.changes["changed"]:
            new_name_ = self.new.registers.get(key, key)
            old_name = self.start.registers.get(key)
            if old_name is None:
                old_name = {plain(n): n for n in self.start.netlist.insts}[key]
            rewired.append((new_name_, old_name, pins))

        # Data inputs, after every new flop exists
        while self.pending:
            name, flop = self.pending.pop(0)
            master, pins = self.new.netlist.insts[name]
            for pin in endpoints(self.new, name):
                self.emit("connect", flop, pin, self.net_for(pins[pin], name))
        for name, old_name, differing in rewired:
            master, pins = self.new.netlist.insts[name]
            for pin in differing:
                target = self.net_for(pins[pin], name)
                self.emit("disconnect", old_name, pin)
                self.emit("connect", old_name, pin, target)
                while self.pending:
                    added, flop = self.pending.pop(0)
                    added_pins = self.new.netlist.insts[added][1]
                    for added_pin in endpoints(self.new, added):
                        self.emit("connect", flop, added_pin, self.net_for(added_pins[added_pin], added))

        # Provisional clocks: the clock net of the start register with the same clock and the
        # longest common name, moved to the nearest one once the flop is placed
        for plain_name, flop, master in self.new_flops:
            name = self.new.registers[register_key(plain_name)]
            source = self.new.clock_source(self.new.netlist.insts[name][1]["CLK"])
            peers = [old for key, old in self.start.registers.items()
                     if key in self.new.registers and self.new.clock_source(
                         self.new.netlist.insts[self.new.registers[key]][1]["CLK"]) == source]
            if not peers:
                raise PatchError(f"{plain_name}: no start register shares its clock {source}")
            peer = max(sorted(peers), key=lambda old: common_prefix(plain(old), plain_name))
            self.emit("connect", flop, "CLK", self.start.netlist.insts[peer][1]["CLK"])
            self.clock_of = getattr(self, "clock_of", {})
            self.clock_of[plain_name] = (source, peers)

    def remove_and_sweep(self):
        """Removes the registers that the new netlist lacks, then the cells left without loads. A
        removed flop's scan path is handed on to the net at its SI, so that its chain stays whole
        and no SI is left undriven."""
        gone = {self.start.registers[key] for key in self.changes["removed"]}
        edits = list(self.commands)
        for name in sorted(gone):
            edits += self.chain_join(name, gone)
        edits += [f"remove {name}" for name in sorted(gone)]
        self.after, self.after_loads, self.swept = self.sweep(edits)
        still_read = [key for key in self.changes["removed"] if self.still_read(self.start.registers[key])]
        if still_read:
            raise PatchError("logic outside the patch still reads the removed registers " + " ".join(still_read))
        self.commands = edits + [f"remove {name}" for name in self.swept]

    def chain_join(self, name, gone):
        pins = self.start.netlist.insts[name][1]
        output = pins.get("QN")
        source = pins.get("SI")
        if output is None or source is None:
            return []
        while self.start.drivers.get(source, (None,))[0] in gone:
            source = self.start.netlist.insts[self.start.drivers[source][0]][1]["SI"]
        edits = []
        for reader, pin in sorted(self.start.loads.get(output, ())):
            if reader in gone or not self.scan_only(reader, pin, self.start.netlist.insts, self.start.loads):
                continue
            if reader == "PORT":
                raise PatchError(f"{plain(name)} drives the port {pin} itself")
            edits += [f"disconnect {reader} {pin}", f"connect {reader} {pin} {source}"]
        return edits

    def still_read(self, name):
        master, pins = self.start.netlist.insts[name]
        cell = self.library.cell(master)
        return any(self.after_loads.get(pins[pin]) for pin in cell.outputs if pin in pins)

    def sweep(self, edits):
        """Cells that the edits leave without loads, which had loads before them."""
        start = self.start
        insts = {name: (master, dict(pins)) for name, (master, pins) in start.netlist.insts.items()}
        for command in edits:
            words = command.split(" ")
            if words[0] == "inst":
                insts[words[1]] = (words[2], {})
            elif words[0] == "connect":
                insts[words[1]][1][words[2]] = words[3]
            elif words[0] == "disconnect":
                insts[words[1]][1].pop(words[2], None)
            elif words[0] == "remove":
                insts.pop(words[1])
        loads = defaultdict(set)
        for name, (master, pins) in insts.items():
            cell = self.library.cell(master)
            for pin, net in pins.items():
                if cell.direction(pin) != "output":
                    loads[net].add((name, pin))
        for port, direction in start.netlist.ports.items():
            if direction == "output" and port in start.netlist.port_net:
                loads[start.netlist.port_net[port]].add(("PORT", port))

        def outputs(name):
            master, pins = insts[name]
            cell = self.library.cell(master)
            return [pins[pin] for pin in cell.outputs if pin in pins]

        # Logic only: never a flop, latch, clock gate, macro, tap or clock tree cell
        def sweepable(name):
            if start.kinds.get(name) != "logic":
                return False
            nets = outputs(name)
            if not nets or any(net in self.clock_nets for net in nets):
                return False
            return any(start.loads.get(net) for net in nets)

        swept = []
        work = [name for name in insts if name in start.netlist.insts and sweepable(name)]
        while work:
            name = work.pop()
            if name not in insts or any(loads[net] for net in outputs(name)):
                continue
            master, pins = insts.pop(name)
            cell = self.library.cell(master)
            swept.append(name)
            for pin, net in pins.items():
                if cell.direction(pin) != "output":
                    loads[net].discard((name, pin))
                    driver = start.drivers.get(net)
                    if not loads[net] and driver and driver[0] in insts and sweepable(driver[0]):
                        work.append(driver[0])
        return insts, loads, sorted(swept)

    def scan_only(self, name, pin, insts, loads, depth=0):
        """Whether a load serves scan alone: an SI pin, a lockup latch or scan_out, directly or
        through buffers and inverters."""
        if name == "PORT":
            return pin.startswith("scan_out")
        master, pins = insts[name]
        kind = self.library.kind(master)
        if kind == "flop" and pin == "SI":
            return True
        if kind == "latch":
            return True
        if kind == "logic" and depth < 16:
            cell = self.library.cell(master)
            inputs = [p for p in pins if cell.direction(p) == "input"]
            nets = [pins[p] for p in cell.outputs if p in pins]
            return len(inputs) == 1 and bool(nets) and all(
                self.scan_only(reader, reader_pin, insts, loads, depth + 1)
                for net in nets for reader, reader_pin in loads.get(net, ()))
        return False

    def touched_nets(self):
        before = defaultdict(set)
        for name, (master, pins) in self.start.netlist.insts.items():
            for pin, net in pins.items():
                before[net].add((name, pin))
        after = defaultdict(set)
        for name, (master, pins) in self.after.items():
            for pin, net in pins.items():
                after[net].add((name, pin))
        return sorted(net for net in set(before) | set(after) if before[net] != after[net])


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return length


def write_lines(path, lines):
    with open(path, "w") as output:
        for line in lines:
            output.write(line + "\n")


def verify(start, new, changes):
    """A patched database has the new netlist's registers and matches it at every register, clock
    gate, macro input and output."""
    faults = [f"{key} differs at {','.join(pins)}" for key, pins in changes["changed"]]
    faults += [f"{key} is missing" for key in changes["new"]]
    faults += [f"{key} is left over" for key in changes["removed"]]
    faults += [f"output {port} differs" for port in changes["outputs"]]
    faults += [f"{key} changes clock" for key, _, _ in changes["clock"]]
    for fault in faults[:20]:
        print(f"eco: check FAIL {fault}")
    print(f"eco: check of the patched database: {len(new.registers)} registers compared, "
          f"{'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="new synthesized netlist")
    parser.add_argument("--start", required=True,
                        help="the start database as logic.tcl lists it, or a netlist of it (.v)")
    parser.add_argument("--liberty", required=True, nargs="+", action="extend")
    parser.add_argument("--out", help="folder for the patch and its reports")
    parser.add_argument("--verify", action="store_true",
                        help="check a patched database instead: no register may differ any more")
    options = parser.parse_args()
    if not options.verify and not options.out:
        parser.error("--out is needed unless --verify is given")

    try:
        library = Library(read_liberty(options.liberty))
        reader = read_verilog if options.start.endswith(".v") else read_dump
        start = Design(reader(options.start, library), library)
        new = Design(read_verilog(options.netlist, library), library)
        changes = compare(start, new)
        if options.verify:
            return verify(start, new, changes)
        if changes["outputs"]:
            raise PatchError("outputs differ: " + " ".join(changes["outputs"][:20]))
        if changes["clock"]:
            key, old, new_clock = changes["clock"][0]
            raise PatchError(f"{key}: clock {old} becomes {new_clock}")
        patch = Patch(start, new, changes)
        patch.build()
        patch.remove_and_sweep()
        touched = patch.touched_nets()
    except PatchError as error:
        print(f"eco: patch FAILED: {error}")
        return 1

    # Reports
    write_lines(f"{options.out}/patch.txt", patch.commands)
    write_lines(f"{options.out}/registers.txt",
                [f"changed {key} {','.join(pins)}" for key, pins in changes["changed"]]
                + [f"new {key}" for key in changes["new"]]
                + [f"removed {key}" for key in changes["removed"]]
                + [f"renamed {old} {new_}" for old, new_ in changes["renamed"]]
                + [f"note {note}" for note in changes["notes"]])
    write_lines(f"{options.out}/removed_cells.txt",
                [plain(start.registers[key]) for key in changes["removed"]] + [plain(name) for name in patch.swept])
    write_lines(f"{options.out}/added_cells.txt", [f"{plain(name)} {master}" for name, master in patch.added_cells])
    write_lines(f"{options.out}/touched_nets.txt", [plain(net) for net in touched])
    write_lines(f"{options.out}/new_flops.txt",
                [f"{name} {' '.join(patch.clock_of[name][0])}" for name, _, _ in patch.new_flops])

    for key, pins in changes["changed"]:
        print(f"eco: changed {key} ({','.join(pins)})")
    for key in changes["new"]:
        print(f"eco: new {key}")
    for key in changes["removed"]:
        print(f"eco: removed {key}")
    for old, new_ in changes["renamed"]:
        print(f"eco: renamed {old} to {new_}")
    print(f"eco: registers {len(changes['changed'])} changed, {len(changes['new'])} new, "
          f"{len(changes['removed'])} removed; outputs unchanged")
    print(f"eco: cells {len(patch.added_cells)} added, {len(changes['removed']) + len(patch.swept)} removed "
          f"({len(patch.swept)} swept), {len(patch.added_nets)} nets added, {patch.reused} start nets reused "
          f"({patch.rejected} matches refused for other registers read), "
          f"{len(touched)} nets touched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
