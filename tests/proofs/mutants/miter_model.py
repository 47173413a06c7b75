#!/usr/bin/env python3
"""Turns a flattened miter (Yosys JSON) into the single-clock model that the prover reads."""

import argparse
import json
import re
import sys

CLOCK_GATE = "ICGx1_ASAP7_75t_R"
REGISTERS = ("$dff", "$dffe")
LEAVES = ("$dff", "$dffe", "$anyseq", "$anyconst", "$initstate")


def fail(message):
    print(f"miter_model: {message}", file=sys.stderr)
    sys.exit(1)


def width(value):
    return int(value, 2) if isinstance(value, str) else int(value)


def binary(value):
    return format(value, "032b")


class Module:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.nets = module["netnames"]
        used = [bit for cell in self.cells.values() for bits in cell["connections"].values() for bit in bits]
        used += [bit for net in self.nets.values() for bit in net["bits"]]
        self.next_bit = 1 + max((bit for bit in used if isinstance(bit, int)), default=1)
        self.serial = 0

    def new_bits(self, count):
        bits = list(range(self.next_bit, self.next_bit + count))
        self.next_bit += count
        return bits

    def add_cell(self, kind, parameters, connections, directions, label):
        self.serial += 1
        name = f"$miter_model${label}${self.serial}"
        self.cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                            "port_directions": directions, "connections": connections}
        return name

    def add_net(self, name, bits):
        self.nets[name] = {"hide_name": 0, "bits": bits, "attributes": {}}

    def check(self, kind, condition, enable, label):
        self.add_cell(kind, {}, {"A": condition, "EN": enable}, {"A": "input", "EN": "input"}, label)

    def binary_gate(self, kind, first, second, label):
        result = self.new_bits(1)
        self.add_cell(kind, {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(len(first)),
                             "B_WIDTH": binary(len(second)), "Y_WIDTH": binary(1)},
                      {"A": first, "B": second, "Y": result},
                      {"A": "input", "B": "input", "Y": "output"}, label)
        return result

    def equal(self, first, second, label):
        return self.binary_gate("$eq", first, second, label)

    def invert(self, bits, label):
        result = self.new_bits(1)
        self.add_cell("$not", {"A_SIGNED": binary(0), "A_WIDTH": binary(1), "Y_WIDTH": binary(1)},
                      {"A": bits, "Y": result}, {"A": "input", "Y": "output"}, label)
        return result

    def mux(self, select, low, high, label):
        result = self.new_bits(len(low))
        self.add_cell("$mux", {"WIDTH": binary(len(low))}, {"A": low, "B": high, "S": select, "Y": result},
                      {"A": "input", "B": "input", "S": "input", "Y": "output"}, label)
        return result

    def free(self, count, label):
        bits = self.new_bits(count)
        self.add_cell("$anyseq", {"WIDTH": binary(count)}, {"Y": bits}, {"Y": "output"}, label)
        return bits

    def enable(self, cell):
        if cell["type"] == "$dff":
            return ["1"]
        enable = cell["connections"]["EN"]
        if width(cell["parameters"].get("EN_POLARITY", "1")) == 0:
            enable = self.invert(enable, "enable")
        return enable

    def next_value(self, cell, hold, label):
        return self.mux(self.enable(cell), hold, cell["connections"]["D"], label)

    def replace_bits(self, replace):
        for cell in self.cells.values():
            for port, bits in cell["connections"].items():
                cell["connections"][port] = [replace.get(bit, bit) for bit in bits]
        for net in self.nets.values():
            net["bits"] = [replace.get(bit, bit) for bit in net["bits"]]


# Names
def plain(name):
    for lead in ("$flatten\\", "$memory\\"):
        if name.startswith(lead):
            return name[len(lead):]
    return name


def local_name(name, prefix):
    name = re.sub(r"\$\d+$", "", name[len(prefix):])
    return name[len("$driver$"):] if name.startswith("$driver$") else name


def copies(model, golden, mutant, kinds):
    found = {golden: {}, mutant: {}}
    for name, cell in model.cells.items():
        if cell["type"] not in kinds:
            continue
        for prefix in found:
            if plain(name).startswith(prefix + "."):
                key = local_name(plain(name), prefix + ".")
                if key in found[prefix]:
                    fail(f"two cells {key} in {prefix}")
                found[prefix][key] = name
    return found[golden], found[mutant]


# Gated clocks as enables
# A register behind the kit's clock gate takes an edge exactly when the gate's enable was high
# before it, so it becomes a register on the free clock with that enable. The test enable must be
# tied low, as in functional mode.
def gates_to_enables(model, macros):
    gates = {}
    for name, cell in list(model.cells.items()):
        if cell["type"] != CLOCK_GATE:
            continue
        pins = cell["connections"]
        if pins["SE"] != ["0"]:
            fail(f"clock gate {name} has its test enable untied ({pins['SE']})")
        gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["ENA"][0])
        del model.cells[name]

    converted = 0
    for name, cell in model.cells.items():
        clock = cell["connections"].get("CLK")
        if not clock or clock[0] not in gates:
            continue
        free_clock, enable = gates[clock[0]]
        if free_clock in gates:
            fail(f"{name}: a clock gate behind a clock gate is not handled")
        if cell["type"] == "$dff":
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = binary(1)
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["EN"] = [enable]
        elif cell["type"] == "$dffe":
            own = model.enable(cell)
            cell["parameters"]["EN_POLARITY"] = binary(1)
            cell["connections"]["EN"] = model.binary_gate("$and", own, [enable], "enable")
        else:
            fail(f"{name}: a {cell['type']} behind a clock gate is not handled")
        cell["connections"]["CLK"] = [free_clock]
        converted += 1

    # A macro behind a gate is compared at its pins with the gate's enable in place of its clock,
    # since its read data is free in every cycle anyway
    for name, cell in model.cells.items():
        for port, bits in cell["connections"].items():
            if port != "CLK" and cell["port_directions"].get(port) == "input" and any(b in gates for b in bits):
                if cell["type"] in macros and port == "clk" and len(bits) == 1:
                    free_clock, enable = gates[bits[0]]
                    if free_clock in gates:
                        fail(f"{name}: a clock gate behind a clock gate is not handled")
                    cell["connections"][port] = [enable]
                    continue
                fail(f"a gated clock reaches {name}.{port}")
    return len(gates), converted


# Macros at their pins
# Both copies must drive each macro's inputs alike in every cycle, and both then read the same
# data, which is left free, so the proof holds for any memory contents.
def macros_at_pins(model, golden, mutant, kinds):
    first, second = copies(model, golden, mutant, kinds)
    if set(first) != set(second):
        fail(f"macros differ between the copies: {sorted(set(first) ^ set(second))}")
    replace = {}
    for key in sorted(first):
        cell = model.cells[first[key]]
        other = model.cells[second[key]]
        for port, direction in cell["port_directions"].items():
            bits = cell["connections"][port]
            other_bits = other["connections"][port]
            if direction == "input":
                label = f"macro_pin_{key}_{port}".replace(".", "_")
                same = model.equal(bits, other_bits, label)
                model.add_net(label, same)
                model.check("$assert", same, ["1"], label)
            else:
                model.add_cell("$anyseq", {"WIDTH": binary(len(bits))}, {"Y": bits}, {"Y": "output"},
                               "macro_data")
                replace.update(zip(other_bits, bits))
        del model.cells[first[key]]
        del model.cells[second[key]]
    model.replace_bits(replace)
    return len(first)


# Same power-up state
def shared_start(model, golden, mutant):
    first, second = copies(model, golden, mutant, REGISTERS)
    start = model.new_bits(1)
    model.add_cell("$initstate", {}, {"Y": start}, {"Y": "output"}, "start")
    paired = 0
    for key, name in sorted(first.items()):
        other = second.get(key)
        if other is None:
            continue
        bits = model.cells[name]["connections"]["Q"]
        other_bits = model.cells[other]["connections"]["Q"]
        if len(bits) == len(other_bits):
            model.check("$assume", model.equal(bits, other_bits, "start"), start, "start")
            paired += 1
    return paired, len(first), len(second)


# Probes
# A wire of the miter that nothing drives is joined to a net or a register inside one copy, so
# that the miter's conditions and invariants can name it.
def connect_probes(model, probes):
    driven = {bit for cell in model.cells.values() for port, bits in cell["connections"].items()
              if cell["port_directions"].get(port) == "output" for bit in bits}
    for probe in probes:
        wire, _, target = probe.partition("=")
        if wire not in model.nets:
            fail(f"probe {wire} is not a wire of the miter")
        bits = model.nets[wire]["bits"]
        if any(bit in driven for bit in bits):
            fail(f"probe {wire} is driven")
        if target in model.nets:
            target_bits = model.nets[target]["bits"]
        else:
            prefix, _, key = target.partition(".")
            found = copies(model, prefix, "", REGISTERS)[0].get(key)
            if found is None:
                fail(f"probe target {target} is neither a net nor a register")
            target_bits = model.cells[found]["connections"]["Q"]
        if len(target_bits) != len(bits):
            fail(f"probe {wire} has {len(bits)} bits and {target} {len(target_bits)}")
        model.replace_bits(dict(zip(bits, target_bits)))


class Cones:
    def __init__(self, model):
        self.model = model
        self.driver = {}
        for name, cell in model.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = name

    def cells(self, targets, stop=()):
        found = []
        pending = [bit for bit in targets if isinstance(bit, int)]
        seen = set()
        leaves = set()
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            name = self.driver.get(bit)
            if bit in stop or name is None or self.model.cells[name]["type"] in LEAVES:
                leaves.add(bit)
                continue
            if name in found:
                continue
            found.append(name)
            cell = self.model.cells[name]
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    pending.extend(b for b in bits if isinstance(b, int))
        return found, leaves

    def leaves(self, targets):
        return self.cells(targets)[1]

    def copy(self, targets, substitute, label):
        cells, _ = self.cells(targets, substitute)
        renamed = {}
        for name in cells:
            cell = self.model.cells[name]
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    renamed.update((bit, self.model.new_bits(1)[0]) for bit in bits if isinstance(bit, int))

        def mapped(bit):
            return substitute.get(bit, renamed.get(bit, bit))

        for name in cells:
            cell = self.model.cells[name]
            connections = {port: [mapped(bit) for bit in bits] for port, bits in cell["connections"].items()}
            self.model.add_cell(cell["type"], dict(cell["parameters"]), connections,
                                dict(cell["port_directions"]), label)
        return [mapped(bit) for bit in targets]


# Register invariants
# The mutant keeps no registers of its own: its logic reads the golden registers, and the model
# asserts that it would load what the golden copy loads. A conditional register is asserted only
# where its condition holds after the edge, and every reader of it must ignore it where the
# condition is low. The README in this folder gives the argument.
def register_invariants(model, golden, mutant, conditional):
    first, second = copies(model, golden, mutant, REGISTERS)
    if set(first) != set(second):
        fail(f"registers differ between the copies: {sorted(set(first) ^ set(second))[:8]}")
    golden_bits = {key: model.cells[first[key]]["connections"]["Q"] for key in first}
    mutant_bits = {key: model.cells[second[key]]["connections"]["Q"] for key in second}
    for key in first:
        if len(golden_bits[key]) != len(mutant_bits[key]):
            fail(f"register {key} differs in width between the copies")

    condition = {}
    for key in first:
        for pattern, wire in conditional:
            if re.fullmatch(pattern, key):
                if wire not in model.nets or len(model.nets[wire]["bits"]) != 1:
                    fail(f"condition {wire} is not a one-bit wire of the miter")
                condition[key] = wire
                break
    cones = Cones(model)

    # Next values of the golden and the miter's own registers, and each condition after the edge
    golden_next = {key: model.next_value(model.cells[first[key]], golden_bits[key], "golden_next")
                   for key in first}
    to_next = {}
    mutant_cells = set(second.values())
    for name, cell in list(model.cells.items()):
        if cell["type"] in REGISTERS and name not in mutant_cells:
            following = model.next_value(cell, cell["connections"]["Q"], "following")
            to_next.update(zip(cell["connections"]["Q"], following))
    later = {}
    for wire in sorted(set(condition.values())):
        if any(bit not in to_next for bit in cones.leaves(model.nets[wire]["bits"])):
            fail(f"condition {wire} reads more than registers, so its next value is unknown")
        later[wire] = cones.copy(model.nets[wire]["bits"], to_next, "condition_next")

    # A conditional register reads as the golden one while its condition holds, else as anything
    mixed = {}
    for key in first:
        if key in condition:
            mixed[key] = model.mux(model.nets[condition[key]]["bits"], model.free(len(golden_bits[key]), "garbage"),
                                   golden_bits[key], "mixed")
        else:
            mixed[key] = golden_bits[key]
    view = {}
    for key in first:
        view.update(zip(mutant_bits[key], mixed[key]))

    # Each register loads what the golden one loads
    counts = {"merged": 0, "conditional": 0, "readers": 0}
    for key, name in second.items():
        same = model.equal(golden_next[key], model.next_value(model.cells[name], mixed[key], "mutant_next"),
                           f"next_{key}")
        if key in condition:
            model.check("$assert", same, later[condition[key]], f"next_{key}")
            counts["conditional"] += 1
        else:
            model.check("$assert", same, ["1"], f"next_{key}")
            counts["merged"] += 1

    # Readers ignore a conditional register while its condition is low: read as two free values,
    # with every other conditional register read as golden or free, they load the same value where
    # it counts, and an assertion of the miter gives the same verdict.
    readers = []
    for key, name in second.items():
        cell = model.cells[name]
        readers.append((key, cell["connections"]["D"], model.enable(cell), cell["connections"]["Q"]))
    for name, cell in list(model.cells.items()):
        ours = name.startswith("$miter_model$") and not name.startswith("$miter_model$macro_pin")
        if cell["type"] in ("$check", "$assert") and not ours:
            readers.append((None, cell["connections"]["A"], cell["connections"]["EN"], []))
    for target in sorted(condition):
        target_bits = set(mutant_bits[target])
        low = model.invert(model.nets[condition[target]]["bits"], "low")
        for key, data, enable, own in readers:
            cone = data + enable + (own if key == target else [])
            if not target_bits & cones.leaves(cone):
                continue
            results = []
            for label in ("one", "other"):
                substitute = dict(view)
                substitute.update(zip(mutant_bits[target], model.free(len(target_bits), label)))
                cone_data = cones.copy(data, substitute, "reader")
                cone_enable = cones.copy(enable, substitute, "reader")
                if key is None:
                    results.append((cone_data, cone_enable))
                    continue
                hold = [substitute[bit] for bit in own] if key == target else mixed[key]
                results.append(model.mux(cone_enable, hold, cone_data, "reader_next"))
            if key is None:
                (one_check, one_enable), (other_check, other_enable) = results
                verdict = model.binary_gate("$or", model.invert(one_enable, "port"),
                                            model.equal(one_check, other_check, "port"), "port")
                same = model.binary_gate("$and", model.equal(one_enable, other_enable, "port"), verdict, "port")
                matters = low
            else:
                same = model.equal(results[0], results[1], f"reader_{target}")
                counts_when = later[condition[key]] if key in condition else ["1"]
                matters = model.binary_gate("$and", low, counts_when, "matters")
            model.check("$assert", same, matters, f"reader_{key}_{target}")
            counts["readers"] += 1

    # From here on the mutant's logic reads the golden registers
    for name in second.values():
        del model.cells[name]
    model.replace_bits({bit: golden for key in first for bit, golden in zip(mutant_bits[key], golden_bits[key])})
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", default="u_golden")
    parser.add_argument("--mutant", default="u_mutant")
    parser.add_argument("--macro", action="append", default=[], help="cell type of a macro compared at its pins")
    parser.add_argument("--probe", action="append", default=[], help="WIRE=TARGET, a net or copy.register")
    parser.add_argument("--equal-when", action="append", default=[],
                        help="PATTERN=WIRE: registers (regular expression) equal while the miter's WIRE is high")
    parser.add_argument("--no-invariants", action="store_true", help="the miter's own assertions alone")
    arguments = parser.parse_args()

    with open(arguments.source) as source:
        design = json.load(source)
    if arguments.top not in design["modules"]:
        fail(f"no module {arguments.top}")
    model = Module(design["modules"][arguments.top])

    gates, converted = gates_to_enables(model, set(arguments.macro))
    macros = macros_at_pins(model, arguments.golden, arguments.mutant, set(arguments.macro))
    paired, golden_count, mutant_count = shared_start(model, arguments.golden, arguments.mutant)
    if golden_count == 0 or paired == 0:
        fail("no registers paired between the copies")
    connect_probes(model, arguments.probe)
    counts = {"merged": 0, "conditional": 0, "readers": 0}
    if not arguments.no_invariants:
        conditional = [item.rpartition("=")[::2] for item in arguments.equal_when]
        counts = register_invariants(model, arguments.golden, arguments.mutant, conditional)

    for name, cell in model.cells.items():
        if not cell["type"].startswith("$"):
            fail(f"cell {name} of type {cell['type']} is left in the model")

    with open(arguments.output, "w") as output:
        json.dump(design, output)
    print(f"miter_model: {gates} clock gates, {converted} registers given enables, {macros} macro pairs, "
          f"{paired} register pairs share the start ({golden_count} golden, {mutant_count} mutant); "
          f"{counts['merged']} merged, {counts['conditional']} conditional, {counts['readers']} reader checks")


if __name__ == "__main__":
    main()
