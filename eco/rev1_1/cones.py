#!/usr/bin/env python3
"""Fan-in cones that revision 1.1 changes, as a patch for the routed database.

Both synthesised netlists are read flat (yosys write_json). An endpoint (a
register's data pin, a macro input or an output port) has changed when the set
of registers, macro outputs, inputs and constants that its cone reaches differs
between release 1.0's netlist and revision 1.1's. Every combinational cell of
the changed cones is copied under a new name; the cones end on the same-named
registers, macros and ports of the database.
"""

import argparse
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
MACRO = re.compile(r"^fakeram")
TIE = re.compile(r"^TIE(HI|LO)")
ICG = re.compile(r"^ICG")
CLOCK_PINS = {"CLK", "clk"}


def load(path):
    with open(path) as channel:
        design = json.load(channel)
    modules = design["modules"]
    tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"cones: {path} has {len(tops)} top modules")
    return Netlist(modules[tops[0]])


def pin_name(port, bits, index):
    return port if len(bits) == 1 else f"{port}[{index}]"


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", pin_name(name, port["bits"], index))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                sys.exit(f"cones: cell {name} ({cell['type']}) has no port directions")
            for port, bits in cell["connections"].items():
                if directions[port] != "output":
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        self.driver[bit] = ("cell", name, pin_name(port, bits, index))
        self.support_memo = {}
        self.shape_memo = {}

    def kind(self, name):
        kind = self.cells[name]["type"]
        if SEQUENTIAL.match(kind):
            return "register"
        if MACRO.match(kind):
            return "macro"
        if TIE.match(kind):
            return "tie"
        return "logic"

    def source(self, bit):
        """What drives a bit: a boundary tuple, or ('logic', cell)."""
        if not isinstance(bit, int):
            return ("const", bit)
        driver = self.driver.get(bit)
        if driver is None:
            return ("undriven", bit)
        if driver[0] == "port":
            return driver
        kind = self.kind(driver[1])
        if kind == "logic":
            return ("logic", driver[1])
        if kind == "tie":
            return ("const", "1" if self.cells[driver[1]]["type"].startswith("TIEHI") else "0")
        return ("pin", driver[1], driver[2])

    def inputs(self, name):
        cell = self.cells[name]
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input":
                for index, bit in enumerate(bits):
                    yield pin_name(port, bits, index), bit

    def fanin(self, bit):
        source = self.source(bit)
        return [b for _, b in self.inputs(source[1])] if source[0] == "logic" else []

    def visit(self, bit, memo, combine):
        """Post-order walk of a bit's cone; combine(bit) runs once its inputs are in memo."""
        if bit in memo:
            return memo[bit]
        stack = [(bit, iter(self.fanin(bit)))]
        path = {bit}
        while stack:
            top, children = stack[-1]
            for child in children:
                if child not in memo:
                    if child in path:
                        sys.exit(f"cones: combinational loop through bit {child}")
                    path.add(child)
                    stack.append((child, iter(self.fanin(child))))
                    break
            else:
                memo[top] = combine(top)
                path.discard(top)
                stack.pop()
        return memo[bit]

    def support(self, bit):
        """Boundary signals that a bit depends on, through logic cells only."""
        def combine(top):
            source = self.source(top)
            if source[0] != "logic":
                return frozenset([source])
            return frozenset().union(*(self.support_memo[b] for b in self.fanin(top)))
        return self.visit(bit, self.support_memo, combine)

    def shape(self, bit):
        """Structural hash of a bit's cone, with boundaries by name."""
        def combine(top):
            source = self.source(top)
            if source[0] != "logic":
                return hash(source)
            output = next(pin for pin, b in self.outputs(source[1]) if b == top)
            return hash((self.cells[source[1]]["type"], output,
                         tuple((pin, self.shape_memo[b]) for pin, b in self.inputs(source[1]))))
        return self.visit(bit, self.shape_memo, combine)

    def outputs(self, name):
        cell = self.cells[name]
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                for index, bit in enumerate(bits):
                    yield pin_name(port, bits, index), bit

    def gate_keys(self):
        """Clock gates by the registers that they clock, since synthesis numbers them."""
        clocked = {}
        for name, cell in self.cells.items():
            for pin, bit in self.inputs(name):
                if pin in CLOCK_PINS:
                    clocked.setdefault(bit, set()).add(name)
        # a gate behind a gate counts by the registers behind it
        def key(name):
            registers = set()
            for pin, bit in self.outputs(name):
                for load in clocked.get(bit, set()):
                    registers |= key(load) if ICG.match(self.cells[load]["type"]) else {load}
            return frozenset(registers)
        return {name: key(name) for name, cell in self.cells.items() if ICG.match(cell["type"])}

    def endpoints(self, names=None):
        """Data pins of registers and macros, and output ports, with their bits."""
        for name, cell in self.cells.items():
            if self.kind(name) not in ("register", "macro"):
                continue
            for pin, bit in self.inputs(name):
                if pin not in CLOCK_PINS:
                    yield ("pin", names.get(name, name) if names else name, pin), bit
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    yield ("port", pin_name(name, port["bits"], index)), bit


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="release 1.0's netlist as yosys json")
    parser.add_argument("--revision", required=True, help="revision 1.1's netlist as yosys json")
    parser.add_argument("--patch", required=True, help="Tcl patch to write")
    parser.add_argument("--prefix", default="rev1_1_")
    arguments = parser.parse_args()

    base = load(arguments.base)
    revision = load(arguments.revision)

    base_gates = {key: name for name, key in base.gate_keys().items()}
    gate_names = {}
    for name, key in revision.gate_keys().items():
        if key not in base_gates:
            sys.exit(f"cones: clock gate {name} of revision 1.1 clocks other registers than any of release 1.0")
        gate_names[name] = base_gates[key]

    base_endpoints = dict(base.endpoints())
    changed = []
    for endpoint, bit in revision.endpoints(gate_names):
        if endpoint[0] == "pin" and endpoint[1] not in base.cells:
            sys.exit(f"cones: register or macro {endpoint[1]} is new; copied flops need a scan swap and splice")
        if endpoint not in base_endpoints:
            sys.exit(f"cones: endpoint {endpoint} of revision 1.1 is not in release 1.0")
        # Equal shapes are equal cones. Otherwise synthesis may only have mapped
        # the same function differently, so the cones' supports decide.
        if revision.shape(bit) == base.shape(base_endpoints[endpoint]):
            continue
        if revision.support(bit) != base.support(base_endpoints[endpoint]):
            changed.append((endpoint, bit))
    kept = set(revision.cells) | set(gate_names.values())
    for name in base.cells:
        if base.kind(name) in ("register", "macro") and name not in kept:
            sys.exit(f"cones: register or macro {name} of release 1.0 is gone in revision 1.1")
    if not changed:
        sys.exit("cones: no endpoint changed")

    # logic cells of the changed cones
    cone = []
    seen = set()
    stack = [bit for _, bit in changed]
    visited_bits = set()
    while stack:
        bit = stack.pop()
        if bit in visited_bits:
            continue
        visited_bits.add(bit)
        source = revision.source(bit)
        if source[0] == "logic" and source[1] not in seen:
            seen.add(source[1])
            cone.append(source[1])
            stack.extend(b for _, b in revision.inputs(source[1]))
    cone.sort()
    new_name = {name: f"{arguments.prefix}{index}" for index, name in enumerate(cone)}

    def net_ref(bit):
        source = revision.source(bit)
        if source[0] == "logic":
            return f"new {arguments.prefix}n{bit}"
        if source[0] == "pin":
            return f"pin {tcl_word(source[1])} {tcl_word(source[2])}"
        if source[0] == "port":
            return f"port {tcl_word(source[1])}"
        if source[0] == "const" and source[1] in ("0", "1"):
            return f"const {source[1]}"
        sys.exit(f"cones: bit {bit} of the changed cones is {source}")

    lines = [
        "# generated by eco/rev1_1/cones.py from the two synthesised netlists; do not edit",
        f"# {len(changed)} changed endpoints, {len(cone)} logic cells",
    ]
    lines.append("set eco_cells {")
    for name in cone:
        lines.append(f"  {{{new_name[name]} {revision.cells[name]['type']} {tcl_word(name)}}}")
    lines.append("}")
    lines.append("set eco_pins {")
    for name in cone:
        cell = revision.cells[name]
        for port, bits in cell["connections"].items():
            for index, bit in enumerate(bits):
                pin = pin_name(port, bits, index)
                if cell["port_directions"][port] == "output":
                    if isinstance(bit, int):
                        lines.append(f"  {{{new_name[name]} {pin} new {arguments.prefix}n{bit}}}")
                else:
                    lines.append(f"  {{{new_name[name]} {pin} {net_ref(bit)}}}")
    lines.append("}")
    lines.append("set eco_endpoints {")
    for endpoint, bit in sorted(changed):
        target = f"pin {tcl_word(endpoint[1])} {tcl_word(endpoint[2])}" if endpoint[0] == "pin" \
            else f"port {tcl_word(endpoint[1])}"
        lines.append(f"  {{{target} {net_ref(bit)}}}")
    lines.append("}")
    with open(arguments.patch, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"cones: {len(changed)} changed endpoints, {len(cone)} logic cells copied")
    for endpoint, _ in sorted(changed):
        print("cones: changed", " ".join(endpoint[1:]))


if __name__ == "__main__":
    main()
