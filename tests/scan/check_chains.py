import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")

# the compare window, in cycles after the longest possible chain has filled
WINDOW = 512

# Spare cells stand unclocked, with tied inputs and outside the chains, until a
# metal-only fix takes one, so every instance whose name starts with this prefix
# is left out of the lists of flops and test enables outside the chains.
SPARE_PREFIX = "spare_"

# the only flops allowed without scan, since they must not shift
SYNCHRONIZER = "reset_sync/"


class Netlist:
    def __init__(self, path, cells):
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        with open(path) as handle:
            items = TOKEN.findall(handle.read())
        self.items = items
        self.position = 0
        self.parse(cells)
        del self.items

    def take(self):
        self.position += 1
        return self.items[self.position - 1]

    def peek(self):
        return self.items[self.position]

    def expect(self, token):
        if self.take() != token:
            raise ValueError(f"netlist: {token!r} expected near item {self.position}")

    def name(self):
        token = self.take()
        if self.peek() == "[":
            self.take()
            token += f"[{self.take()}]"
            self.expect("]")
        return token

    def bits(self):
        if self.peek() == "{":
            self.take()
            found = []
            while True:
                found += self.bits()
                if self.take() == "}":
                    return found
        if self.peek() == ")":
            return []
        return [self.name()]

    def parse(self, cells):
        modules = 0
        while self.position < len(self.items):
            keyword = self.take()
            if keyword == "module":
                modules += 1
                if modules > 1:
                    raise ValueError("netlist: more than one module, a flat netlist is needed")
                while self.take() != ";":
                    pass
            elif keyword in ("input", "output", "inout", "wire"):
                width = None
                if self.peek() == "[":
                    self.take()
                    high = int(self.take())
                    self.expect(":")
                    low = int(self.take())
                    self.expect("]")
                    width = range(min(high, low), max(high, low) + 1)
                while True:
                    net = self.take()
                    if keyword != "wire":
                        for bit in (width if width is not None else [None]):
                            self.ports[net if bit is None else f"{net}[{bit}]"] = keyword
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                target = self.name()
                self.expect("=")
                source = self.name()
                self.expect(";")
                self.aliases[target] = source
            elif keyword == "endmodule":
                pass
            else:
                instance = self.take()
                if keyword not in cells:
                    raise ValueError(f"netlist: no model for {keyword} ({instance})")
                self.expect("(")
                pins = {}
                while self.peek() != ")":
                    self.expect(".")
                    pin = self.take()
                    self.expect("(")
                    nets = self.bits()
                    self.expect(")")
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for index, net in enumerate(reversed(nets)):
                            pins[f"{pin}[{index}]"] = net
                    if self.peek() == ",":
                        self.take()
                self.expect(")")
                self.expect(";")
                self.instances[instance] = (keyword, pins)


def root(aliases, net):
    while net in aliases:
        net = aliases[net]
    return net


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.others = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.drivers.setdefault(root(netlist.aliases, port), []).append(("port", port))
        for instance, (cell, pins) in netlist.instances.items():
            directions = cells[cell].get("pins", {})
            for pin, net in pins.items():
                net = root(netlist.aliases, net)
                if directions.get(pin) == "output":
                    self.drivers.setdefault(net, []).append((instance, pin))
                elif pin not in directions:
                    self.others.setdefault(net, []).append((instance, pin))

    def net(self, instance, pin):
        return root(self.netlist.aliases, self.netlist.instances[instance][1].get(pin, ""))

    def driver(self, net):
        found = self.drivers.get(net, [])
        if len(found) == 1:
            return found[0], None
        if not found:
            if re.match(r"\d+'", net):
                return None, f"constant {net}"
            unknown = self.others.get(net)
            if unknown:
                instance, pin = unknown[0]
                return None, f"{plain(instance)}.{pin} ({self.netlist.instances[instance][0]})"
            return None, f"undriven net {plain(net)}"
        return None, f"{len(found)} drivers on {plain(net)}"

    def through_buffers(self, net):
        """Follows a net back through buffers and inverters to its source."""
        inversions = 0
        visited = set()
        while True:
            if net in visited:
                return None, inversions, f"a loop of buffers at {plain(net)}"
            visited.add(net)
            source, problem = self.driver(net)
            if problem:
                return None, inversions, problem
            instance, pin = source
            if instance == "port":
                return source, inversions, None
            cell = self.cells[self.netlist.instances[instance][0]]
            if cell["kind"] not in ("buffer", "inverter"):
                return source, inversions, None
            inversions += cell["kind"] == "inverter"
            (input_pin,) = [name for name, direction in cell["pins"].items() if direction == "input"]
            net = self.net(instance, input_pin)


def port_bits(ports, name):
    found = [port for port in ports if re.fullmatch(rf"{name}(\[\d+\])?", port)]
    return sorted(found, key=lambda port: int(re.search(r"(\d+)\]$", port).group(1)) if "[" in port else 0)


def trace(options):
    with open(options.cells) as handle:
        cells = json.load(handle)
    netlist = Netlist(options.netlist, cells)
    design = Design(netlist, cells)
    problems = []

    scan_flops = sorted(name for name, (cell, _) in netlist.instances.items() if cells[cell]["kind"] == "scan_flop")
    plain_flops = sorted(name for name, (cell, _) in netlist.instances.items() if cells[cell]["kind"] == "flop")
    spares = {name for name in netlist.instances if plain(name).startswith(SPARE_PREFIX)}
    inputs = port_bits(netlist.ports, "scan_in")
    outputs = port_bits(netlist.ports, "scan_out")
    if len(inputs) != options.chains or len(outputs) != options.chains:
        problems.append(f"{len(inputs)} scan inputs and {len(outputs)} scan outputs for {options.chains} chains")

    # every scan enable and clock gate test enable on scan_en
    unfed = []
    for instance, (cell, pins) in sorted(netlist.instances.items()):
        if instance in spares:
            continue
        for pin in cells[cell].get("test_pins", []):
            source, _, problem = design.through_buffers(design.net(instance, pin))
            if problem or source != ("port", "scan_en"):
                unfed.append(f"{plain(instance)}.{pin}")
    if unfed:
        problems.append(f"{len(unfed)} test enables not driven from scan_en ({', '.join(unfed[:5])})")

    # Chains are followed from scan_out back to scan_in, because every net has
    # exactly one driver while a scan output can fan out.
    chains = []
    owner = {}
    for index, port in enumerate(outputs):
        chain = {"index": index, "scan_in": None, "scan_out": port, "flops": [], "outputs": [],
                 "inverting": False, "problem": None}
        net = root(netlist.aliases, port)
        inversions = 0
        while True:
            source, steps, problem = design.through_buffers(net)
            inversions += steps
            if problem:
                chain["problem"] = f"reaches {problem}"
                break
            instance, pin = source
            if instance == "port":
                expected = inputs[index] if index < len(inputs) else None
                if pin != expected:
                    chain["problem"] = f"starts at {pin}"
                chain["scan_in"] = pin
                break
            cell = cells[netlist.instances[instance][0]]
            if cell["kind"] != "scan_flop":
                chain["problem"] = f"reaches {plain(instance)}.{pin} ({netlist.instances[instance][0]})"
                break
            if instance in owner:
                chain["problem"] = f"meets chain {owner[instance]} at {plain(instance)}"
                break
            owner[instance] = index
            chain["flops"].append(plain(instance))
            chain["outputs"].append(pin)
            inversions += cell["outputs"][pin]
            net = design.net(instance, "SI")
        chain["flops"].reverse()
        chain["outputs"].reverse()
        chain["inverting"] = inversions % 2 == 1
        chains.append(chain)

    left_out = {name for name in scan_flops + plain_flops if name in spares and name not in owner}
    uncovered = [plain(name) for name in scan_flops if name not in owner and name not in left_out]
    result = {
        "chains": chains,
        "scan_flops": len([name for name in scan_flops if name not in left_out]),
        "plain_flops": [plain(name) for name in plain_flops if name not in left_out],
        "spare_flops": len(left_out),
        "uncovered": uncovered,
        "problems": problems,
        "cycles": len(scan_flops) + len(plain_flops) + WINDOW,
    }
    with open(options.chains_file, "w") as handle:
        json.dump(result, handle, indent=1)
    print(f"netlist: {len(netlist.instances)} cells, {len(scan_flops)} scan flops, "
          f"{len(inputs)} scan inputs, {len(outputs)} scan outputs, {result['cycles']} shift cycles")


def read_shift(path, chains, cycles):
    lines = open(path).read().splitlines()
    for line in lines:
        if line.startswith("SHIFT STATUS"):
            return None, None, f"the simulation stopped with status {line.split()[-1]}"
    begin = [index for index, line in enumerate(lines) if line.startswith("SHIFT BEGIN")]
    if not begin or "SHIFT END" not in lines:
        return None, None, "the simulation did not run to its end"
    rows = []
    for line in lines[begin[0] + 1:lines.index("SHIFT END")]:
        fields = line.split()
        if len(fields) != 2:
            return None, None, f"unexpected simulation line {line!r}"
        rows.append(fields)
    if len(rows) != cycles:
        return None, None, f"the simulation gave {len(rows)} cycles of {cycles}"
    outputs = [[] for _ in range(chains)]
    inputs = [[] for _ in range(chains)]
    for out_text, in_text in rows:
        for values, text in ((outputs, out_text), (inputs, in_text)):
            bits = bin(int(text, 16))[2:].zfill(chains) if re.fullmatch(r"[0-9a-fA-F]+", text) else None
            for chain in range(chains):
                values[chain].append(None if bits is None else int(bits[-1 - chain]))
    return inputs, outputs, None


def shifts(inputs, outputs, longest):
    """Every delay at which scan_out repeats scan_in over the whole compare window, with its polarity."""
    cycles = len(outputs)
    if any(value is None for value in outputs[longest:] + inputs):
        return None
    pattern = sum(bit << cycle for cycle, bit in enumerate(inputs))
    seen = sum(bit << cycle for cycle, bit in enumerate(outputs))
    window = ((1 << cycles) - 1) ^ ((1 << longest) - 1)
    found = []
    for delay in range(1, longest + 1):
        difference = (seen ^ (pattern << delay)) & window
        if difference == 0:
            found.append((delay, False))
        elif difference == window:
            found.append((delay, True))
    return found


def judge(options):
    with open(options.chains_file) as handle:
        expected = json.load(handle)
    failures = list(expected["problems"])
    failed = []
    inputs, outputs, problem = read_shift(options.log, options.chains, expected["cycles"])
    if problem:
        failures.append(problem)
    longest = expected["cycles"] - WINDOW

    for chain in expected["chains"]:
        index = chain["index"]
        length = len(chain["flops"])
        polarity = "inverting" if chain["inverting"] else "non-inverting"
        if chain["problem"]:
            print(f"chain {index:2}: FAIL, netlist trace {chain['problem']} after {length} flops")
            failed.append(index)
            continue
        if problem or index >= options.chains:
            print(f"chain {index:2}: FAIL, {length} flops in the netlist, not simulated")
            failed.append(index)
            continue
        found = shifts(inputs[index], outputs[index], longest)
        if found is None:
            measured = "unknown values at scan_out"
        elif not found:
            measured = "the pattern never appears at scan_out"
        elif len(found) > 1:
            measured = f"the pattern appears after {len(found)} different delays"
        else:
            delay, inverting = found[0]
            measured = f"shifts in {delay} cycles, {'inverting' if inverting else 'non-inverting'}"
            if delay == length and inverting == chain["inverting"]:
                print(f"chain {index:2}: {length} flops, {measured}, pass")
                continue
        print(f"chain {index:2}: FAIL, {length} flops {polarity} in the netlist, {measured}")
        failed.append(index)

    if failed:
        failures.append(f"chain{'s' if len(failed) > 1 else ''} {', '.join(map(str, failed))} failed")
    if expected["uncovered"]:
        names = ", ".join(expected["uncovered"][:5])
        failures.append(f"{len(expected['uncovered'])} scan flops in no chain ({names})")
    unscanned = [name for name in expected["plain_flops"] if not name.startswith(SYNCHRONIZER)]
    if unscanned:
        names = ", ".join(unscanned[:5])
        failures.append(f"{len(unscanned)} flops without scan outside the reset synchronizer ({names})")
    print(f"spare flops: {expected['spare_flops']} named {SPARE_PREFIX}* left out of the chains, "
          "as spare cells stand unclocked for metal-only fixes")
    if failures:
        print(f"SCAN FAIL {'; '.join(failures)}")
        sys.exit(1)
    lengths = sorted(len(chain["flops"]) for chain in expected["chains"])
    left_out = ", ".join(expected["plain_flops"]) or "none"
    print(f"SCAN PASS {len(lengths)} chains of {lengths[0]} to {lengths[-1]} flops, "
          f"{expected['scan_flops']} scan flops, flops without scan: {left_out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["trace", "judge"])
    parser.add_argument("--netlist")
    parser.add_argument("--cells")
    parser.add_argument("--log")
    parser.add_argument("--chains", type=int, required=True, help="chains that the specification asks for")
    parser.add_argument("--chains-file", required=True)
    options = parser.parse_args()
    if options.step == "trace":
        trace(options)
    else:
        judge(options)


if __name__ == "__main__":
    main()
