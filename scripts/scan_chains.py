#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=#])
  | (?P<other>\S)
""", re.VERBOSE)

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.DOTALL)

CONST0, CONST1, CONSTX = 0, 1, 2


class NetlistError(Exception):
    pass


# PARSING
def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(COMMENTS.sub(" ", text)):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            body = value[1:]
            value = body if SIMPLE_NAME.match(body) else value
            kind = "ident"
        elif kind == "other":
            raise NetlistError(f"unexpected character {value!r}")
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        return [CONST1 if bit == "1" else CONST0 for bit in format(int(text), "032b")]
    size, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        value = format(int(digits), "b")
    else:
        value = "".join(digit * width if digit in "xz?" else format(int(digit, 16), f"0{width}b")
                        for digit in digits)
    size = int(size) if size else len(value)
    value = value.rjust(size, "0")[-size:]
    return [CONST1 if bit == "1" else CONST0 if bit == "0" else CONSTX for bit in value]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        if name not in self.ranges or self.ranges[name] is None:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} at token {self.position}")
        self.position += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def parse(self):
        modules = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                modules[module.name] = module
        return modules

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.balanced()
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                word = self.take()
                if word in ("input", "output", "inout"):
                    raise NetlistError(f"module {module.name}: ANSI port lists are not read")
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                self.assign(module)
            elif word in ("parameter", "localparam", "defparam"):
                self.skip_statement()
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        if self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        span = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if span is not None or name not in module.ranges:
                module.ranges[name] = span
            if self.take() == ";":
                return

    def assign(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            module.assigns.append((left, right))
            if self.take() == ";":
                return

    def balanced(self):
        depth = 0
        while True:
            word = self.take()
            depth += {"(": 1, ")": -1}.get(word, 0)
            if depth == 0:
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.balanced()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.take() != ".":
                raise NetlistError(f"{module.name}.{name}: positional connections are not read")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        word = self.take()
        if word == "{":
            if self.tokens[self.position][0] == "number" and self.tokens[self.position + 1][1] == "{":
                count = int(self.take())
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.take() == ",":
                bits += self.expression(module)
            return bits
        if word[0].isdigit() or word[0] == "'":
            return constant_bits(word)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{word}[{high}]"]
        return module.bits(word)


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(tokenize(handle.read())).parse())
    return modules


# CELL PINS
MODEL_MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", re.DOTALL | re.MULTILINE)
MODEL_PORT = re.compile(r"\b(input|output|inout)\b([^;]*);")


# Pin directions and bits of the kit's cells, from their Verilog models
def read_cell_pins(paths):
    pins = {}
    for path in paths:
        with open(path) as handle:
            text = COMMENTS.sub(" ", handle.read())
        for match in MODEL_MODULE.finditer(text):
            directions = {}
            for port in MODEL_PORT.finditer(match.group(3)):
                span = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", port.group(2))
                names = re.sub(r"\[[^\]]*\]", " ", port.group(2)).replace(",", " ").split()
                for name in names:
                    if name in ("wire", "reg"):
                        continue
                    if span:
                        msb, lsb = int(span.group(1)), int(span.group(2))
                        step = -1 if msb >= lsb else 1
                        bits = [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
                    else:
                        bits = [name]
                    directions[name] = (port.group(1), bits)
            pins[match.group(1)] = directions
    return pins


def drives(cell, pin, direction):
    # Pad pins are inout in the kit's models, and only an output pad drives its own.
    if direction == "output":
        return True
    return direction == "inout" and pin == "pad" and cell.startswith("sg13g2_IOPadOut")


# FLATTENING
class LocalNets(dict):
    def __init__(self, design):
        super().__init__()
        self.design = design

    def __missing__(self, bit):
        self[bit] = self.design.new_net()
        return self[bit]


class Design:
    def __init__(self, modules, top, cell_pins):
        if top not in modules:
            raise NetlistError(f"no module {top}")
        self.parent = [CONST0, CONST1, CONSTX]
        self.cells = []
        self.cell_pins = cell_pins
        self.top = modules[top]
        self.ports = {}
        self.modules = modules
        local = self.flatten(self.top, "", [top])
        for port in self.top.ports:
            for bit in self.top.bits(port):
                self.ports[bit] = (self.top.directions.get(port), local[bit])
        self.index()

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Constants stay roots, so that a tie is seen at once.
        if second <= CONSTX:
            first, second = second, first
        self.parent[second] = first

    def flatten(self, module, prefix, stack):
        local = LocalNets(self)

        def net(bit):
            return bit if isinstance(bit, int) else local[bit]

        for left, right in module.assigns:
            for left_bit, right_bit in zip(reversed(left), reversed(right)):
                self.union(net(left_bit), net(right_bit))

        for cell, name, pins in module.instances:
            if cell in self.modules:
                if cell in stack:
                    raise NetlistError(f"{cell} instantiates itself")
                child = self.modules[cell]
                inner = self.flatten(child, f"{prefix}{name}.", stack + [cell])
                for pin, bits in pins.items():
                    if pin not in child.directions:
                        raise NetlistError(f"{prefix}{name}: {cell} has no port {pin}")
                    for outer_bit, inner_bit in zip(reversed(bits), reversed(child.bits(pin))):
                        self.union(net(outer_bit), inner[inner_bit])
            elif cell in self.cell_pins:
                connections = {}
                for pin, bits in pins.items():
                    if pin not in self.cell_pins[cell]:
                        raise NetlistError(f"{prefix}{name}: {cell} has no pin {pin}")
                    pin_bits = self.cell_pins[cell][pin][1]
                    if bits and len(bits) != len(pin_bits):
                        raise NetlistError(f"{prefix}{name}: pin {pin} has {len(bits)} bits")
                    for pin_bit, bit in zip(pin_bits, bits):
                        connections[pin_bit] = net(bit)
                self.cells.append((cell, prefix + name, connections))
            else:
                raise NetlistError(f"{prefix}{name}: no module or cell model {cell}")
        return local

    def index(self):
        self.drivers = {}
        for number, (cell, name, connections) in enumerate(self.cells):
            directions = self.cell_pins[cell]
            for pin, net in connections.items():
                if drives(cell, pin, directions[pin.split("[")[0]][0]):
                    self.drivers.setdefault(self.find(net), []).append(("cell", number, pin))
        for bit, (direction, net) in self.ports.items():
            if direction == "input":
                self.drivers.setdefault(self.find(net), []).append(("port", bit, None))
        for value in (CONST0, CONST1, CONSTX):
            self.drivers.setdefault(self.find(value), []).append(("const", value, None))

    def driver(self, net):
        found = self.drivers.get(self.find(net), [])
        if len(found) != 1:
            return ("none" if not found else "several", None, None)
        return found[0]

    def describe(self, source):
        kind, what, pin = source
        if kind == "cell":
            cell, name, _ = self.cells[what]
            return f"{cell} {name} pin {pin}"
        if kind == "const":
            return f"constant {'01x'[what]}"
        if kind == "port":
            return f"port {what}"
        return f"{kind} drivers"


# CELL FUNCTIONS
def cell_kind(cell):
    match = re.match(r"sg13g2_([a-zA-Z0-9]+?)(?:_\d+)?$", cell)
    return match.group(1) if match else cell


FOLLOW = {"buf": "A", "dlygate4sd1": "A", "dlygate4sd2": "A", "dlygate4sd3": "A", "IOPadIn": "pad",
          "IOPadOut4mA": "c2p", "IOPadOut16mA": "c2p", "IOPadOut30mA": "c2p"}
LATCHES = ("dlhq", "dlhr", "dlhrq", "dllr", "dllrq")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
FLOP = re.compile(r"sg13g2_s?df")


def invert(value):
    return None if value is None else 1 - value


# Output of a cell that sets a mode, from its input values (None where unknown)
def logic_value(kind, inputs):
    match = re.match(r"(n?)(and|or)([234])$", kind)
    if match:
        values = [inputs.get(name) for name in "ABCD"[:int(match.group(3))]]
        controlling = 0 if match.group(2) == "and" else 1
        value = controlling if controlling in values else None if None in values else 1 - controlling
        return invert(value) if match.group(1) else value
    if kind in FOLLOW:
        return inputs.get(FOLLOW[kind])
    if kind == "inv":
        return invert(inputs.get("A"))
    if kind == "mux2":
        select = inputs.get("S")
        if select is None:
            return inputs.get("A0") if inputs.get("A0") == inputs.get("A1") else None
        return inputs.get("A1" if select else "A0")
    return {"tiehi": 1, "tielo": 0}.get(kind)


class Tracer:
    def __init__(self, design, constants, clock):
        self.design = design
        self.constants = constants
        self.clock = clock
        self.values = {}
        self.clocks = {}

    # Value of a net in shift mode, or None where it follows data
    def value(self, net, depth=0):
        root = self.design.find(net)
        if root in self.values:
            return self.values[root]
        if depth > 64:
            return None
        kind, what, pin = self.design.driver(root)
        result = None
        if kind == "const":
            result = what if what in (CONST0, CONST1) else None
        elif kind == "port":
            result = self.constants.get(what)
        elif kind == "cell":
            cell, _, connections = self.design.cells[what]
            if not FLOP.match(cell):
                inputs = {name: self.value(other, depth + 1) for name, other in connections.items()
                          if name != pin}
                result = logic_value(cell_kind(cell), inputs)
        self.values[root] = result
        return result

    # Clock edge of a flop in shift mode: True for a falling edge
    def falling(self, net):
        root = self.design.find(net)
        if root in self.clocks:
            return self.clocks[root]
        path = []
        inverted = False
        while True:
            path.append((root, inverted))
            if root in self.clocks:
                result = self.clocks[root] ^ inverted
                break
            source = self.design.driver(root)
            kind, what, pin = source
            if kind == "port" and what == self.clock:
                result = inverted
                break
            if kind != "cell":
                raise NetlistError(f"clock from {self.design.describe(source)} in shift mode")
            cell, name, connections = self.design.cells[what]
            kind = cell_kind(cell)
            if kind in FOLLOW:
                root = self.design.find(connections[FOLLOW[kind]])
            elif kind == "inv":
                inverted = not inverted
                root = self.design.find(connections["A"])
            elif kind == "mux2":
                select = self.value(connections["S"])
                if select is None:
                    raise NetlistError(f"clock mux {name} has no fixed select in shift mode")
                root = self.design.find(connections["A1" if select else "A0"])
            elif kind in ("slgcp", "lgcp"):
                enable = connections["SCE"] if kind == "slgcp" else connections["GATE"]
                if self.value(enable) != 1:
                    raise NetlistError(f"clock gate {name} is not held open in shift mode")
                root = self.design.find(connections["CLK"])
            else:
                raise NetlistError(f"clock through {cell} {name}")
            if len(path) > 256:
                raise NetlistError("clock path does not end")

        # Each net on the way sees the edge through its own inverters.
        for net_on_path, inverted_here in path:
            self.clocks.setdefault(net_on_path, result ^ inverted_here)
        return self.clocks[path[0][0]]

    # Flops from scan_in to scan_out as (cell, falling edge), latches, the data's inversion and
    # what breaks the chain. A broken chain keeps the flops traced back to the break.
    def chain(self, scan_in, scan_out):
        flops = []
        latches = []
        inverted = [False]
        try:
            self.walk(scan_in, scan_out, flops, latches, inverted)
            error = None if flops else "no flops"
        except NetlistError as problem:
            error = str(problem)
        flops.reverse()
        return flops, latches, inverted[0], error

    def walk(self, scan_in, scan_out, flops, latches, inverted):
        design = self.design
        if scan_out not in design.ports or scan_in not in design.ports:
            raise NetlistError(f"no port {scan_in} or {scan_out}")
        net = design.ports[scan_out][1]
        seen = set()
        while True:
            source = design.driver(net)
            kind, what, pin = source
            if kind == "port" and what == scan_in:
                return
            if kind == "const":
                raise NetlistError(f"tied to {'01x'[what]} after {len(flops)} flops")
            if kind != "cell":
                raise NetlistError(f"reaches {design.describe(source)} after {len(flops)} flops")
            cell, name, connections = design.cells[what]
            kind = cell_kind(cell)
            if pin == "Q_N" or kind == "inv":
                inverted[0] = not inverted[0]
            if SCAN_FLOP.match(cell):
                if what in seen:
                    raise NetlistError(f"loops at {name}")
                seen.add(what)
                if self.value(connections.get("SCE", CONSTX)) != 1:
                    raise NetlistError(f"scan enable of {name} is not 1 in shift mode")
                flops.append((what, None))
                flops[-1] = (what, self.falling(connections.get("CLK", CONSTX)))
                net = connections.get("SCD", CONSTX)
            elif kind in LATCHES:
                # A lockup latch passes its bit on within the cycle and adds no stage.
                latches.append(what)
                net = connections.get("D", CONSTX)
            elif kind in FOLLOW:
                net = connections.get(FOLLOW[kind], CONSTX)
            elif kind == "inv":
                net = connections.get("A", CONSTX)
            elif kind in ("tiehi", "tielo"):
                raise NetlistError(f"tied by {cell} {name} after {len(flops)} flops")
            else:
                raise NetlistError(f"reaches {design.describe(source)} after {len(flops)} flops")


# scan_in is set after a rising edge and scan_out strobed before the next, so a falling-edge
# flop behind a rising-edge one (or the pin) takes its bit in the same cycle and adds none.
def latency(edges):
    cycles = 0
    previous = False
    for falling in edges:
        if not (falling and not previous):
            cycles += 1
        previous = falling
    return cycles


# PATTERN
# 0011 for 128 cycles, then a single 1 whose place differs between chains
def pattern(chain):
    return [0, 0, 1, 1] * 32 + [0] * (16 + 3 * chain) + [1] + [0] * 16


def command_trace(arguments):
    cell_files = sorted(set(path for spec in arguments.cells for path in glob.glob(spec)))
    if not cell_files:
        raise NetlistError("no cell models")
    for path in arguments.netlist:
        if not os.path.isfile(path):
            raise NetlistError(f"no netlist {path}")
    design = Design(read_modules(arguments.netlist), arguments.top, read_cell_pins(cell_files))
    constants = {"test_mode": 1, "scan_en": 1}
    tracer = Tracer(design, {name: value for name, value in constants.items() if name in design.ports},
                    arguments.clock)
    for name in constants:
        if name not in design.ports:
            raise NetlistError(f"{arguments.top} has no port {name}")

    chains = []
    on_chain = set()
    for number in range(arguments.chains):
        record = {"chain": number, "flops": 0, "falling": 0, "latches": 0, "latency": None, "inverted": False,
                  "error": None, "pattern": pattern(number)}
        flops, latches, inverted, error = tracer.chain(f"scan_in[{number}]", f"scan_out[{number}]")
        edges = [bool(falling) for _, falling in flops]
        twice = on_chain.intersection(cell for cell, _ in flops)
        if twice and not error:
            error = f"{len(twice)} flops also on another chain"
        on_chain.update(cell for cell, _ in flops)
        record.update(flops=len(flops), falling=sum(edges), latches=len(latches), inverted=inverted,
                      latency=None if error else latency(edges), error=error)
        chains.append(record)

    # Every flop must sit on a chain, or a swapped or looped section goes unseen.
    flops = [number for number, (cell, _, _) in enumerate(design.cells) if FLOP.match(cell)]
    outside = [design.cells[number][1] for number in flops if number not in on_chain]

    longest = max([record["latency"] or 0 for record in chains] + [0])
    cycles = longest + max(len(record["pattern"]) for record in chains) + 16
    summary = {"top": arguments.top, "netlists": arguments.netlist, "cells": len(design.cells),
               "flops": len(flops), "outside": len(outside), "outside_examples": outside[:10],
               "cycles": cycles, "chains": chains}
    with open(arguments.out, "w") as handle:
        json.dump(summary, handle, indent=1)

    # One line a cycle, chain 0 rightmost
    with open(arguments.stimulus, "w") as handle:
        for cycle in range(cycles):
            bits = [record["pattern"][cycle] if cycle < len(record["pattern"]) else 0
                    for record in chains]
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    with open(arguments.cycles, "w") as handle:
        handle.write(f"{cycles}\n")

    print(f"{arguments.top}: {len(design.cells)} cells, {len(flops)} flops, {cycles} shift cycles")
    for record in chains:
        if record["error"]:
            print(f"chain {record['chain']}: {record['error']}")
        else:
            print(f"chain {record['chain']}: {record['flops']} flops ({record['falling']} on the "
                  f"falling edge), {record['latches']} latches, latency {record['latency']}"
                  + (", inverted" if record["inverted"] else ""))
    if outside:
        print(f"{len(outside)} flops on no chain, such as {', '.join(outside[:3])}")
    return 0


# CHECK
def command_check(arguments):
    try:
        with open(arguments.chains) as handle:
            summary = json.load(handle)
    except (OSError, ValueError) as error:
        raise NetlistError(f"no traced chains: {error}")
    chains = summary["chains"]
    cycles = summary["cycles"]
    rows = []
    if os.path.isfile(arguments.shifted):
        with open(arguments.shifted) as handle:
            rows = [line.strip() for line in handle if line.strip()]
    problem = None
    if len(rows) != cycles:
        problem = f"{len(rows)} of {cycles} shift cycles recorded"
    elif any(len(row) != len(chains) or set(row) - set("01xzXZ") for row in rows):
        problem = "unreadable shift record"

    failed = []
    for record in chains:
        number = record["chain"]
        expected = record["latency"]
        result = "PASS"
        detail = ""
        if problem:
            result, detail = "FAIL", problem
        elif record["error"]:
            result, detail = "FAIL", record["error"]
        else:
            stimulus = record["pattern"] + [0] * (cycles - len(record["pattern"]))
            flip = "10" if record["inverted"] else "01"
            sent = [flip[bit] for bit in stimulus]
            seen = [row[len(chains) - 1 - number].lower() for row in rows]
            last = cycles - len(record["pattern"])
            found = next((delay for delay in range(last + 1)
                          if all(seen[delay + index] == sent[index] for index in range(cycles - delay))),
                         None)
            if found != expected:
                result = "FAIL"
                wrong = next((cycle for cycle in range(expected, cycles)
                              if seen[cycle] != sent[cycle - expected]), None) if expected is not None else None
                detail = f"latency {found if found is not None else 'not found'}"
                if wrong is not None:
                    detail += f", cycle {wrong} reads {seen[wrong]} for {sent[wrong - expected]}"
        if result != "PASS":
            failed.append(f"chain {number}")
        shown = "-" if expected is None else str(expected)
        print(f"chain {number:2d}  length {record['flops']:5d}  latency {shown:>5}  {result}"
              + (f"  {detail}" if detail else ""))

    if summary["outside"]:
        failed.append(f"{summary['outside']} flops on no chain")
        print(f"{summary['outside']} flops on no chain, such as {', '.join(summary['outside_examples'][:3])}")
    if failed:
        print(f"SCAN FAIL: {', '.join(failed)}")
        return 1
    print("SCAN PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a stitched netlist and checks a shift run.")
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace", help="trace every chain through SCD and write the shift pattern")
    trace.add_argument("--netlist", action="append", required=True)
    trace.add_argument("--top", required=True)
    trace.add_argument("--cells", action="append", required=True, help="cell model files (glob)")
    trace.add_argument("--chains", type=int, required=True)
    trace.add_argument("--clock", default="core_clk")
    trace.add_argument("--out", required=True)
    trace.add_argument("--stimulus", required=True)
    trace.add_argument("--cycles", required=True)
    check = commands.add_parser("check", help="compare a shift run with the traced chains")
    check.add_argument("--chains", required=True)
    check.add_argument("--shifted", required=True)
    arguments = parser.parse_args()
    try:
        return {"trace": command_trace, "check": command_check}[arguments.command](arguments)
    except (NetlistError, OSError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
