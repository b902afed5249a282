"""Generates simulation models of the standard cells that a netlist uses, from the kit's Liberty."""

import argparse
import glob
import gzip
import itertools
import json
import os
import re
import sys

VT_OF_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+|\\', re.S)
CELL_HEAD = re.compile(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{')
BRACE = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}]', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token in ("\\\n", "\\"):
            continue
        yield token


def unquote(token):
    if token.startswith('"'):
        return token[1:-1].replace("\\\n", " ")
    return token


def parse_group(items, position, kind, args):
    group = Group(kind, args)
    while position < len(items):
        name = items[position]
        if name == "}":
            return group, position + 1
        token = items[position + 1]
        position += 2
        if token == ":":
            # a simple attribute holds one value, and its semicolon may be missing
            group.attrs[name] = unquote(items[position])
            position += 1
            if position < len(items) and items[position] == ";":
                position += 1
        elif token == "(":
            inner = []
            while items[position] != ")":
                if items[position] != ",":
                    inner.append(unquote(items[position]))
                position += 1
            position += 1
            if items[position] == "{":
                child, position = parse_group(items, position + 1, name, inner)
                group.groups.append(child)
            elif items[position] == ";":
                position += 1
        else:
            raise LibertyError(f"unexpected {token!r} after {name}")
    raise LibertyError(f"group {kind} not closed")


def cell_text(text, start):
    depth = 0
    for match in BRACE.finditer(text, start):
        if match.group(0) == "{":
            depth += 1
        elif match.group(0) == "}":
            depth -= 1
            if depth == 0:
                return text[start:match.end()]
    raise LibertyError("cell not closed")


def read_cells(liberty_dir, names):
    vts = set()
    for name in names:
        suffix = name.rsplit("_", 1)[-1]
        vts.add(VT_OF_SUFFIX.get(suffix, suffix))
    cells = {}
    for path in sorted(glob.glob(os.path.join(liberty_dir, "*_TT_*.lib*"))):
        if not any(f"_{vt}_" in os.path.basename(path) for vt in vts):
            continue
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in CELL_HEAD.finditer(text):
            name = match.group(1)
            if name not in names or name in cells:
                continue
            items = list(tokens(cell_text(text, match.start())))
            cells[name], _ = parse_group(items, 5, items[0], [unquote(items[2])])
    return cells


# Liberty boolean functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def parse_function(text):
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"cannot read function {text!r}")
        items.append(match.group(1))
        position = match.end()
    items.append(None)
    index = 0

    def peek():
        return items[index]

    def take():
        nonlocal index
        index += 1
        return items[index - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise LibertyError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise LibertyError(f"cannot read function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if peek() is not None:
        raise LibertyError(f"trailing text in function {text!r}")
    return tree


def verilog(node, rename=None):
    kind = node[0]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "var":
        return rename.get(node[1], node[1]) if rename else node[1]
    if kind == "not":
        return f"~{verilog(node[1], rename)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(node[1], rename)} {operator} {verilog(node[2], rename)})"


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "var":
        return values[node[1]]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# models

def pins_of(cell):
    pins = {}
    for pin in cell.find("pin"):
        direction = pin.attrs.get("direction")
        if direction in ("input", "output"):
            pins[pin.args[0]] = (direction, pin)
    return pins


def statetable_lines(table, state):
    inputs = table.args[0].split()
    outputs = table.args[1].split()
    if outputs != [state]:
        raise LibertyError(f"statetable of {outputs} not supported")
    lines = []
    for row in table.attrs["table"].split(","):
        fields = row.split(":")
        if len(fields) != 3:
            raise LibertyError(f"statetable row {row!r}")
        levels, current, following = (field.split() for field in fields)
        if any(level not in ("L", "H", "-") for level in levels + current):
            raise LibertyError(f"edge-sensitive statetable row {row!r}")
        if following == ["N"]:
            continue
        if following[0] not in ("L", "H"):
            raise LibertyError(f"statetable row {row!r}")
        terms = [f"{'~' if level == 'L' else ''}{name}" for name, level in zip(inputs, levels) if level != "-"]
        terms += [f"{'~' if level == 'L' else ''}{state}" for level in current if level != "-"]
        value = "1'b1" if following[0] == "H" else "1'b0"
        lines.append((" & ".join(terms) or "1'b1", value))
    body = []
    for index, (condition, value) in enumerate(lines):
        keyword = "if" if index == 0 else "else if"
        body.append(f"    {keyword} ({condition}) {state} = {value};")
    return body


def model(name, cell):
    pins = pins_of(cell)
    ports = sorted(pins)
    lines = [f"module {name} ({', '.join(ports)});"]
    for port in ports:
        lines.append(f"  {pins[port][0]} {port};")
    summary = {"pins": {port: pins[port][0] for port in ports}, "kind": "logic"}

    flops = cell.find("ff")
    latches = cell.find("latch")
    tables = cell.find("statetable")
    state_names = {}
    if flops:
        flop = flops[0]
        state, inverse = flop.args
        clear = flop.attrs.get("clear")
        preset = flop.attrs.get("preset")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  wire clock = {verilog(parse_function(flop.attrs['clocked_on']))};")
        events = ["posedge clock"]
        if clear:
            lines.append(f"  wire clear = {verilog(parse_function(clear))};")
            events.append("posedge clear")
        if preset:
            lines.append(f"  wire preset = {verilog(parse_function(preset))};")
            events.append("posedge preset")
        lines.append(f"  always @({' or '.join(events)})")
        if clear:
            lines.append(f"    if (clear) {state} <= 1'b0; else")
        if preset:
            lines.append(f"    if (preset) {state} <= 1'b1; else")
        next_state = parse_function(flop.attrs["next_state"])
        lines.append(f"    {state} <= {verilog(next_state)};")
        state_names = {state: 0, inverse: 1}
        summary["kind"] = "flop"
        if "SI" in pins and "SE" in pins:
            summary["kind"] = "scan_flop"
            summary["outputs"] = {}
            for port in ports:
                if pins[port][0] != "output":
                    continue
                function = parse_function(pins[port][1].attrs["function"])
                inverts = set()
                for shifted in (0, 1):
                    inputs = {pin: 0 for pin in pins}
                    inputs.update(SE=1, SI=shifted)
                    stored = evaluate(next_state, inputs)
                    result = evaluate(function, {**inputs, state: stored, inverse: 1 - stored})
                    inverts.add(result != shifted)
                if len(inverts) != 1:
                    raise LibertyError(f"{name}.{port} does not follow SI in shift")
                summary["outputs"][port] = inverts.pop()
    elif latches:
        latch = latches[0]
        state, inverse = latch.args
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append("  always_latch")
        lines.append(f"    if ({verilog(parse_function(latch.attrs['enable']))})")
        lines.append(f"      {state} = {verilog(parse_function(latch.attrs['data_in']))};")
        summary["kind"] = "latch"
    elif tables:
        nodes = [pin.attrs["internal_node"] for pin in cell.find("pin") if "internal_node" in pin.attrs]
        if len(nodes) != 1:
            raise LibertyError(f"{name} has {len(nodes)} internal nodes")
        lines.append(f"  reg {nodes[0]};")
        lines.append("  always_latch begin")
        lines += statetable_lines(tables[0], nodes[0])
        lines.append("  end")
        summary["kind"] = "latch"

    for port in ports:
        direction, pin = pins[port]
        if direction != "output":
            continue
        text = pin.attrs.get("state_function") if tables else None
        text = text or pin.attrs.get("function")
        if text is None:
            raise LibertyError(f"{name}.{port} has no function")
        lines.append(f"  assign {port} = {verilog(parse_function(text))};")

    test_pins = [port for port in ports if pins[port][1].attrs.get("clock_gate_test_pin") == "true"]
    if summary["kind"] == "scan_flop":
        test_pins.append("SE")
    if test_pins:
        summary["test_pins"] = test_pins

    inputs = [port for port in ports if pins[port][0] == "input"]
    outputs = [port for port in ports if pins[port][0] == "output"]
    if summary["kind"] == "logic" and len(inputs) == 1 and len(outputs) == 1:
        function = parse_function(pins[outputs[0]][1].attrs["function"])
        table = [evaluate(function, {inputs[0]: value}) for value in (0, 1)]
        if table == [0, 1]:
            summary["kind"] = "buffer"
        elif table == [1, 0]:
            summary["kind"] = "inverter"
    lines.append("endmodule")
    return "\n".join(lines) + "\n", summary


def used_cells(netlist):
    with open(netlist) as handle:
        text = handle.read()
    names = set()
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if match.group(1) not in ("module", "input", "output", "wire", "assign"):
            names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--provided", nargs="*", default=[], help="model files of cells that are not generated")
    parser.add_argument("--models", required=True, help="generated Verilog")
    parser.add_argument("--summary", required=True, help="pins and kind of every cell, as JSON")
    options = parser.parse_args()

    provided = {}
    for path in options.provided:
        with open(path) as handle:
            for module in re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M):
                provided[module] = path
    wanted = used_cells(options.netlist) - set(provided)
    cells = read_cells(options.liberty, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        sys.exit(f"no Liberty cell or model for {', '.join(missing)}")

    summary = {name: {"kind": "macro"} for name in used_cells(options.netlist) & set(provided)}
    with open(options.models, "w") as handle:
        handle.write(f"// generated by {os.path.basename(__file__)} from {options.liberty}\n")
        for name in sorted(cells):
            text, summary[name] = model(name, cells[name])
            handle.write(text)
    with open(options.summary, "w") as handle:
        json.dump(summary, handle, indent=1, sort_keys=True)
    kinds = sorted(summary[name]["kind"] for name in summary)
    counts = ", ".join(f"{len(list(group))} {kind}" for kind, group in itertools.groupby(kinds))
    print(f"models: {len(cells)} cells from Liberty ({counts})")


if __name__ == "__main__":
    main()
