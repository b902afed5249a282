#!/usr/bin/env python3
"""New gates of revision 1.2, cut at signals that release 1.1's layout holds."""

import argparse
import gzip
import hashlib
import importlib.util
import os
import re
import sys

# revision 1.1's netlist reader
_spec = importlib.util.spec_from_file_location(
    "rev1_1_cones", os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rev1_1", "cones.py"))
rev1_1_cones = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(rev1_1_cones)
load = rev1_1_cones.load
pin_name = rev1_1_cones.pin_name

WIDTH = 4096
MASK = (1 << WIDTH) - 1
HELD_LOW = {"scan_en"}


def liberty_functions(paths):
    """Output functions of every cell, as Python expressions over pin names."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            text = channel.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            cell = match.group(1)
            start = text.index("{", match.end())
            depth = 0
            for index in range(start, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            body = text[start:index]
            outputs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                block = body[pin.end():pin.end() + 4000]
                block = block[:block.find("timing")] if "timing" in block else block
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                function = re.search(r"[^_]function\s*:\s*\"([^\"]+)\"", block)
                if direction and direction.group(1) == "output" and function:
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    outputs[pin.group(1)] = compile(expression, cell, "eval")
            functions.setdefault(cell, outputs)
    return functions


def pattern(key):
    seed = hashlib.sha256(repr(key).encode()).digest()
    value = int.from_bytes(seed, "big")
    while value.bit_length() < WIDTH:
        seed = hashlib.sha256(seed).digest()
        value = (value << 256) | int.from_bytes(seed, "big")
    return value & MASK


class Simulation:
    """Random values on registers, macros and inputs, the same in every
    netlist by name; each net's values are its signature."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.values = {}

    def boundary(self, source):
        if source[0] == "const":
            return MASK if source[1] == "1" else 0
        if source[0] == "port":
            return 0 if source[1] in HELD_LOW else pattern(source)
        if source[0] == "pin":
            cell, pin = source[1], source[2]
            kind = self.netlist.cells[cell]["type"]
            if re.match(r"^(DFF|SDF)", kind) and pin in ("Q", "QN"):
                state = pattern(("register", cell))
                return state ^ MASK if pin == "QN" else state
            return pattern(("pin", cell, pin))
        sys.exit(f"cones: no value for {source}")

    def value(self, bit):
        if bit in self.values:
            return self.values[bit]
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            source = self.netlist.source(top)
            if source[0] != "logic":
                self.values[top] = self.boundary(source)
                stack.pop()
                continue
            missing = [b for b in self.netlist.fanin(top) if b not in self.values]
            if missing:
                stack.extend(missing)
                continue
            cell = self.netlist.cells[source[1]]
            outputs = self.functions.get(cell["type"])
            if not outputs:
                sys.exit(f"cones: cell type {cell['type']} has no function")
            inputs = {pin: self.values[b] for pin, b in self.netlist.inputs(source[1])}
            for pin, b in self.netlist.outputs(source[1]):
                if isinstance(b, int):
                    if pin not in outputs:
                        sys.exit(f"cones: {cell['type']} has no function for {pin}")
                    self.values[b] = eval(outputs[pin], {}, inputs) & MASK
            stack.pop()
        return self.values[bit]


# spare gate types, their functions and how many a group holds
GATES = {
    "AO22": (("A1", "A2", "B1", "B2"), lambda a, b, c, d: (a & b) | (c & d)),
    "AOI22": (("A1", "A2", "B1", "B2"), lambda a, b, c, d: ((a & b) | (c & d)) ^ MASK),
    "NAND2": (("A", "B"), lambda a, b: (a & b) ^ MASK),
    "NOR2": (("A", "B"), lambda a, b: (a | b) ^ MASK),
    "XOR2": (("A", "B"), lambda a, b: a ^ b),
    "INV": (("A",), lambda a: a ^ MASK),
    "BUF": (("A",), lambda a: a),
}
GROUP = {"AO22": 1, "AOI22": 1, "NAND2": 2, "NOR2": 2, "XOR2": 1, "INV": 2, "BUF": 2}


class Mapping:
    """Smallest network of spare gates, at most two deep besides inverters,
    that gives a target from signals that the layout already carries."""

    def __init__(self, target, signals):
        # signals: value -> reference; an inverted copy that no net carries
        # costs a spare inverter
        self.target = target
        self.sources = []
        for value, reference in signals.items():
            self.sources.append((value, reference, ()))
        for value, reference in list(signals.items()):
            if value ^ MASK not in signals and reference[0] == "net":
                self.sources.append((value ^ MASK, ("inv", reference), (("INV", reference),)))
        self.sources.append((MASK, ("tie", "high"), ()))

    def first_level(self):
        gates = {}
        sources = self.sources
        pairs = [(i, j) for i in range(len(sources)) for j in range(i, len(sources))]
        for kind in ("NAND2", "NOR2", "XOR2"):
            for i, j in pairs:
                value = GATES[kind][1](sources[i][0], sources[j][0])
                self.keep(gates, value, (kind, (i, j)))
        for kind in ("AO22", "AOI22"):
            for first in range(len(pairs)):
                for second in range(first, len(pairs)):
                    (i, j), (k, l) = pairs[first], pairs[second]
                    value = GATES[kind][1](sources[i][0], sources[j][0], sources[k][0], sources[l][0])
                    self.keep(gates, value, (kind, (i, j, k, l)))
        return gates

    def keep(self, gates, value, gate):
        cost = self.cost([gate])
        if value not in gates or cost < self.cost([gates[value]]):
            gates[value] = gate

    def inverters(self, gates):
        found = set()
        for kind, inputs in gates:
            for index in inputs:
                if isinstance(index, int):
                    found.update(self.sources[index][2])
        return found

    def cost(self, gates):
        return len(gates) + len(self.inverters(gates))

    def fits(self, gates):
        count = {}
        for kind, _ in gates:
            count[kind] = count.get(kind, 0) + 1
        count["INV"] = count.get("INV", 0) + len(self.inverters(gates))
        return all(count[kind] <= GROUP[kind] for kind in count)

    def solve(self):
        target = self.target
        sources = self.sources
        found = []
        # one gate
        for index, (value, _, _) in enumerate(sources):
            if value ^ MASK == target:
                found.append([("INV", (index,))])
        pairs = [(i, j) for i in range(len(sources)) for j in range(i, len(sources))]
        for kind in ("NAND2", "NOR2", "XOR2"):
            for i, j in pairs:
                if GATES[kind][1](sources[i][0], sources[j][0]) == target:
                    found.append([(kind, (i, j))])
        for kind in ("AO22", "AOI22"):
            wanted = target if kind == "AO22" else target ^ MASK
            terms = [(i, j) for i, j in pairs if sources[i][0] & sources[j][0] & ~wanted & MASK == 0]
            for first in terms:
                rest = wanted & ~(sources[first[0]][0] & sources[first[1]][0]) & MASK
                for second in terms:
                    if sources[second[0]][0] & sources[second[1]][0] & rest == rest:
                        found.append([(kind, first + second)])
        found = [gates for gates in found if self.fits(gates)]
        if found:
            return self.choices(found)

        # a gate behind the last one
        level = self.first_level()
        for kind in ("AO22", "AOI22"):
            wanted = target if kind == "AO22" else target ^ MASK
            terms = [(i, j) for i, j in pairs if sources[i][0] & sources[j][0] & ~wanted & MASK == 0]
            for first in terms:
                rest = wanted & ~(sources[first[0]][0] & sources[first[1]][0]) & MASK
                for index, (value, _, _) in enumerate(sources):
                    if value & rest != rest:
                        continue
                    for inner, gate in level.items():
                        if inner & rest == rest and value & inner & ~wanted & MASK == 0:
                            gates = [(kind, first + (index, "inner")), gate]
                            if self.fits(gates):
                                found.append(gates)
        return self.choices(found)

    def choices(self, found):
        """The cheapest network for each set of gate kinds, cheapest first, so
        that a group without one kind can take another network."""
        best = {}
        for gates in sorted(found, key=self.cost):
            kinds = tuple(sorted([kind for kind, _ in gates] + ["INV"] * len(self.inverters(gates))))
            if kinds not in best:
                best[kinds] = gates
        cheapest = min((self.cost(gates) for gates in best.values()), default=None)
        return [gates for gates in best.values() if self.cost(gates) == cheapest]


def describe(mapping, gates, carriers, target, endpoint):
    """Tcl entries of one network: the last gate is g0, an inner one g1,
    inverters after them; inputs are nets of the layout, gates or ties."""
    inverters = sorted(mapping.inverters(gates), key=repr)

    def nets(value):
        return "{net {" + " ".join(tcl_word(f"{cell} {pin}") for cell, pin in carriers[value]) + "}}"

    def reference(index):
        if index == "inner":
            return "{gate g1}"
        kind = mapping.sources[index][1]
        if kind[0] == "tie":
            return "{tie " + kind[1] + "}"
        if kind[0] == "inv":
            return "{gate " + f"i{inverters.index(('INV', kind[1]))}" + "}"
        return nets(kind[1])

    def pins(kind, inputs):
        return " ".join(f"{{{pin} {reference(index)}}}" for pin, index in zip(GATES[kind][0], inputs))

    entries = []
    inner = None
    if len(gates) > 1:
        kind, inputs = gates[1]
        inner = GATES[kind][1](*(mapping.sources[index][0] for index in inputs))
        entries.append(f"{{g1 {kind} {{{pins(kind, inputs)}}}}}")
    kind, inputs = gates[0]
    result = GATES[kind][1](*(inner if index == "inner" else mapping.sources[index][0] for index in inputs))
    if result != target:
        sys.exit(f"cut: the mapping of {' '.join(endpoint[1:])} differs from revision 1.2's cone")
    entries.insert(0, f"{{g0 {kind} {{{pins(kind, inputs)}}}}}")
    for number, (_, source) in enumerate(inverters):
        entries.append(f"{{i{number} INV {{{{A {nets(source[1])}}}}}}}")
    return entries


def layout_loads(layout):
    """Input pins of the layout by the bit that drives them."""
    loads = {}
    for name in layout.cells:
        for pin, bit in layout.inputs(name):
            loads.setdefault(bit, []).append((name, pin))
    return loads


def reuse_gates(revision, revision_sim, layout, layout_sim, loads, carriers, register, pin, bit, new_cells):
    """Gates of the layout that take the new cells' places by moving inputs
    off their ties. From the register's data pin back, each new cell must face
    a layout gate of the same type on the same pin, whose other inputs carry
    the same signals, and whose output feeds nothing outside the match.
    Returns the rewired pins, or None."""
    matched = {}
    layout_bit = dict(layout.inputs(register))[pin]
    pending = [(bit, layout_bit)]
    while pending:
        rev_bit, layout_bit = pending.pop()
        rev_source = revision.source(rev_bit)
        layout_source = layout.source(layout_bit)
        if rev_source[0] != "logic" or rev_source[1] not in new_cells:
            # a signal of the layout: the pin keeps its net if that carries
            # it, or leaves a tie for a net that does
            value = revision_sim.value(rev_bit)
            if layout_source[0] == "const":
                if value not in carriers:
                    return None
                continue
            if layout_sim.value(layout_bit) != value:
                return None
            continue
        if layout_source[0] != "logic":
            return None
        cell, name = rev_source[1], layout_source[1]
        if revision.cells[cell]["type"] != layout.cells[name]["type"]:
            return None
        if cell in matched:
            if matched[cell] != name:
                return None
            continue
        matched[cell] = name
        layout_inputs = dict(layout.inputs(name))
        for input_pin, input_bit in revision.inputs(cell):
            pending.append((input_bit, layout_inputs[input_pin]))

    # rewired pins by name
    pins = []
    for cell, name in matched.items():
        layout_inputs = dict(layout.inputs(name))
        for input_pin, input_bit in revision.inputs(cell):
            if layout.source(layout_inputs[input_pin])[0] == "const":
                pins.append((name, input_pin, input_bit))
    inside = set(matched.values())
    for cell, name in matched.items():
        for output_pin, output_bit in layout.outputs(name):
            for load, load_pin in loads.get(output_bit, []):
                if load not in inside and not (load == register and load_pin == pin):
                    return None
    return pins


def layout_bits(layout, drivers):
    bits = set()
    for cell, pin in drivers:
        if cell == "port":
            continue
        for output_pin, bit in layout.outputs(cell):
            if output_pin == pin and isinstance(bit, int):
                bits.add(bit)
    return bits


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="release 1.1's synthesised netlist as yosys json")
    parser.add_argument("--revision", required=True, help="revision 1.2's synthesised netlist as yosys json")
    parser.add_argument("--layout", required=True, help="release 1.1's final netlist as yosys json")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--out", required=True, help="Tcl description of the new gates")
    arguments = parser.parse_args()

    functions = liberty_functions(arguments.liberty)
    base = load(arguments.base)
    revision = load(arguments.revision)
    layout = load(arguments.layout)

    # changed endpoints, as revision 1.1's cones.py finds them
    base_endpoints = dict(base.endpoints())
    changed = []
    for endpoint, bit in revision.endpoints():
        if endpoint not in base_endpoints:
            sys.exit(f"cut: endpoint {endpoint} of revision 1.2 is not in release 1.1")
        if revision.shape(bit) == base.shape(base_endpoints[endpoint]):
            continue
        if revision.support(bit) != base.support(base_endpoints[endpoint]):
            changed.append((endpoint, bit))
    if not changed:
        sys.exit("cut: no endpoint changed")
    for endpoint, _ in changed:
        if endpoint[0] != "pin" or endpoint[1] not in layout.cells or layout.kind(endpoint[1]) != "register":
            sys.exit(f"cut: register {endpoint[1]} is not in release 1.1's layout")
    print(f"cut: {len(changed)} changed registers, each in release 1.1's layout")

    # every signal of the layout by its values
    layout_sim = Simulation(layout, functions)
    carriers = {}
    for name in layout.cells:
        for pin, bit in layout.outputs(name):
            if isinstance(bit, int):
                carriers.setdefault(layout_sim.value(bit), []).append((name, pin))
    for name, port in layout.ports.items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                carriers.setdefault(layout_sim.value(bit), []).append(("port", pin_name(name, port["bits"], index)))
    revision_sim = Simulation(revision, functions)

    # Each changed register's cone is cut where the layout carries the same
    # signal; what remains is mapped onto spare gates.
    loads = layout_loads(layout)
    lines = [
        "# generated by eco/rev1_2/cut.py from both synthesised netlists and release 1.1's final netlist; do not edit",
        "set cut_endpoints {",
    ]
    rewire_lines = ["set cut_rewires {"]
    rewired = []
    reused = []
    new_total = 0
    for endpoint, bit in sorted(changed):
        signals = {}
        new_cells = set()
        stack = [bit]
        seen = set()
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            value = revision_sim.value(top)
            if top != bit and value in carriers:
                signals[value] = ("net", value)
                continue
            source = revision.source(top)
            if source[0] != "logic":
                sys.exit(f"cut: {source} of revision 1.2 has no signal in release 1.1's layout")
            new_cells.add(source[1])
            stack.extend(b for _, b in revision.inputs(source[1]))
        for value in list(signals):
            if value ^ MASK in carriers:
                signals[value ^ MASK] = ("net", value ^ MASK)
        new_total += len(new_cells)
        target = revision_sim.value(bit)

        # gates that release 1.1 already has, with an input on a tie
        rewires = reuse_gates(revision, revision_sim, layout, layout_sim, loads, carriers, endpoint[1], endpoint[2],
                              bit, new_cells)
        if rewires is not None:
            reused.append(endpoint)
            for name, pin, rev_bit in rewires:
                value = revision_sim.value(rev_bit)
                rewire_lines.append(f"  {{{tcl_word(name)} {pin} {{net {{" + " ".join(
                    tcl_word(f"{cell} {driver}") for cell, driver in carriers[value]) + "}}}")
                rewired.append((name, pin, value))
            print(f"cut: {' '.join(endpoint[1:])}: {len(new_cells)} gates of revision 1.2 are release 1.1's "
                  f"own with {len(rewires)} inputs moved off their ties")
            continue

        mapping = Mapping(target, signals)
        choices = mapping.solve()
        if not choices:
            sys.exit(f"cut: no mapping onto one spare group for {' '.join(endpoint[1:])}")
        lines.append(f"  {{{tcl_word(endpoint[1])} {endpoint[2]} {{")
        for gates in choices:
            lines.append("    {")
            lines.extend(f"      {entry}" for entry in describe(mapping, gates, carriers, target, endpoint))
            lines.append("    }")
        lines.append("  }}")
        print(f"cut: {' '.join(endpoint[1:])}: {len(new_cells)} gates of revision 1.2 on "
              f"{len(signals)} signals of the layout, mapped onto "
              + " or ".join(" ".join(kind for kind, _ in gates) + "".join(" INV" for _ in mapping.inverters(gates))
                            for gates in choices))
    lines.append("}")
    lines.extend(rewire_lines + ["}"])
    lines.append("set cut_registers {")
    lines.extend(f"  {{{tcl_word(endpoint[1])} {endpoint[2]}}}" for endpoint, _ in sorted(changed))
    lines.append("}")

    # The layout with the rewired pins must give revision 1.2's data at every
    # changed register and leave every other register's data as it was.
    if rewired:
        for name, pin, value in rewired:
            connections = layout.cells[name]["connections"]
            connections[pin] = [min(layout_bits(layout, carriers[value]))]
        check = Simulation(layout, functions)
        for endpoint, layout_bit in layout.endpoints():
            before = layout_sim.value(layout_bit)
            after = check.value(layout_bit)
            wanted = dict(changed).get(endpoint) if endpoint in reused else None
            if wanted is not None and after != revision_sim.value(wanted):
                sys.exit(f"cut: rewired layout differs from revision 1.2 at {' '.join(endpoint[1:])}")
            if wanted is None and after != before:
                sys.exit(f"cut: rewiring changes {' '.join(endpoint[1:])}")
        print(f"cut: the rewired layout gives revision 1.2's data at the {len(reused)} registers "
              "of reused gates and leaves every other endpoint as it was")
    with open(arguments.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"cut: {new_total} gates of revision 1.2 outside release 1.1's signals")


if __name__ == "__main__":
    main()
