#!/usr/bin/env python3
# Scan shift bench writer and judge

import argparse
import json
import random
import re
import sys
from pathlib import Path

WALKING_BITS = 64
TAIL_BITS = 600
FOUR_STATE_MARGIN = 200

# Chains of each level as the interface document gives them (MACHIAS-BF
# interface, Top-level ports and Partition ports): first chain, number of
# chains, partition instance ("" for the level's own flops) and clock port
CHAIN_PLAN = {
    "channel_group": [(0, 6, "", "clk_core")],
    "machias_bf": [(6 * group, 6, f"u_group{group}", "clk_core") for group in range(4)]
    + [(24, 9, "", "clk_core"), (33, 1, "", "clk_fabric")],
}

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S))")
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}


class NetlistError(Exception):
    pass


def fail(message):
    print(f"SCAN_SHIFT FAIL: {message}")
    sys.exit(1)


# Drop comments, but never inside an escaped name, and keep the line count
def strip_comments(text):
    return re.sub(r"(\\\S+)|//[^\n]*|/\*.*?\*/", lambda match: match.group(1) or "\n" * match.group(0).count("\n") or " ",
                  text, flags=re.S)


# Split text into tokens, each with its offset
def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, name, sized, number, other = match.groups()
        offset = match.start(match.lastindex)
        if escaped is not None:
            tokens.append(("name", escaped[1:], offset))
        elif name is not None:
            tokens.append(("name", name, offset))
        elif sized is not None:
            tokens.append(("const", sized, offset))
        elif number is not None:
            tokens.append(("number", number, offset))
        else:
            tokens.append(("symbol", other, offset))
    return tokens


# Bits of a constant, most significant first
def constant_bits(text):
    size, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    step = {"b": 1, "o": 3, "h": 4}.get(base)
    if step is None:
        if re.fullmatch(r"\d+", digits) is None:
            raise NetlistError(f"unreadable constant {text}")
        bits = list(bin(int(digits))[2:])
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += ["x" if digit == "x" else "z"] * step
            else:
                bits += list(format(int(digit, 16), f"0{step}b"))
    bits = (["0"] * width + bits)[-width:]
    return [("const", bit) for bit in bits]


class Module:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.port_order = []
        self.declared = {}
        self.directions = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        if name not in self.declared:
            raise NetlistError(f"{self.source}: module {self.name} uses {name}, which is not declared")
        span = self.declared[name]
        if span is None:
            return [(name, None)]
        high, low = span
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]


class Parser:
    def __init__(self, text, source):
        self.text = text
        self.tokens = tokenize(text)
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position][:2] if self.position < len(self.tokens) else ("end", "")

    def line(self):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        return self.text.count("\n", 0, offset) + 1

    def error(self, message):
        return NetlistError(f"{self.source} line {self.line()}: {message}")

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value and token[1] != value) or token[0] == "end":
            wanted = value or kind or "a token"
            raise self.error(f"expected {wanted} but found '{token[1]}'")
        self.position += 1
        return token

    def skip(self, value):
        if self.peek() == ("symbol", value):
            self.position += 1
            return True
        return False

    def number(self):
        return int(self.take("number")[1])

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            self.take("name", "module")
            found.append(self.module())
        return found

    def module(self):
        module = Module(self.take("name")[1], self.source)
        if self.skip("("):
            while not self.skip(")"):
                module.port_order.append(self.take("name")[1])
                self.skip(",")
        self.take("symbol", ";")
        while True:
            kind, word = self.take("name")
            if word == "endmodule":
                return module
            if word in DECLARATIONS:
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression()
                self.take("symbol", "=")
                right = self.expression()
                self.take("symbol", ";")
                module.assigns.append((left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, word):
        if self.peek() == ("name", "wire"):
            self.position += 1
        span = None
        if self.skip("["):
            high = self.number()
            self.take("symbol", ":")
            low = self.number()
            self.take("symbol", "]")
            span = (high, low)
        while True:
            name = self.take("name")[1]
            module.declared[name] = span
            if word in ("input", "output", "inout"):
                module.directions[name] = word
            if not self.skip(","):
                break
        self.take("symbol", ";")

    def instance(self, module, cell):
        if self.peek() == ("symbol", "#"):
            raise self.error(f"parameters on an instance of {cell} are not read")
        name = self.take("name")[1]
        self.take("symbol", "(")
        connections = {}
        while not self.skip(")"):
            if not self.skip("."):
                raise self.error(f"instance {name} of {cell} connects by position, which is not read")
            pin = self.take("name")[1]
            self.take("symbol", "(")
            connections[pin] = [] if self.peek() == ("symbol", ")") else self.expression()
            self.take("symbol", ")")
            self.skip(",")
        self.take("symbol", ";")
        module.instances.append((cell, name, connections))

    # An expression is kept as a list of parts, expanded once every net is declared
    def expression(self):
        kind, word = self.peek()
        if (kind, word) == ("symbol", "{"):
            self.position += 1
            parts = []
            while True:
                parts += self.expression()
                if self.skip("}"):
                    return parts
                self.take("symbol", ",")
        if kind in ("const", "number"):
            self.position += 1
            return [("const", word if kind == "const" else f"'d{word}")]
        name = self.take("name")[1]
        if self.skip("["):
            high = self.number()
            low = high
            if self.skip(":"):
                low = self.number()
            self.take("symbol", "]")
            return [("range", name, high, low)]
        return [("net", name)]


def expand(module, parts):
    bits = []
    for part in parts:
        if part[0] == "const":
            bits += constant_bits(part[1])
        elif part[0] == "net":
            bits += [("net",) + bit for bit in module.bits_of(part[1])]
        else:
            _, name, high, low = part
            if name not in module.declared:
                raise NetlistError(f"{module.source}: module {module.name} uses {name}, which is not declared")
            step = -1 if high >= low else 1
            bits += [("net", name, index) for index in range(high, low + step, step)]
    return bits


# Read the Verilog models of the cells: pin directions and kind
def read_cell_models(paths):
    cells = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"^\s*module\s+(\\\S+|\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text, flags=re.S | re.M):
            name, _, body = match.groups()
            pins = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, flags=re.M):
                direction, high, low, names = declaration.groups()
                for pin in names.split(","):
                    pins[pin.strip()] = direction
            kind = "logic"
            if "GCLK" in pins:
                kind = "clock_gate"
            elif re.search(r"always\s*@\s*\([^)]*(posedge|negedge)", body):
                kind = "scan_flop" if "SCD" in pins and "SCE" in pins else "flop"
            elif re.search(r"\balways\b", body):
                kind = "latch"
            elif not any(direction in ("output", "inout") for direction in pins.values()):
                kind = "no_output"
            else:
                kind = buffer_kind(pins, body) or "logic"
            cells[name] = {"pins": pins, "kind": kind}
    return cells


# Tell a buffer from an inverter by evaluating the model's assignments
def buffer_kind(pins, body):
    inputs = [pin for pin, direction in pins.items() if direction == "input"]
    outputs = [pin for pin, direction in pins.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    assigns = re.findall(r"^\s*assign\s+(\w+)\s*=\s*([^;]+);", body, flags=re.M)
    results = []
    for value in (0, 1):
        known = {inputs[0]: value}
        for _ in range(len(assigns) + 1):
            for target, expression in assigns:
                if not re.fullmatch(r"[\w\s~&|^()]+", expression):
                    return None
                names = re.findall(r"[A-Za-z_]\w*", expression)
                if all(name in known for name in names):
                    python = re.sub(r"[A-Za-z_]\w*", lambda match: str(known[match.group(0)]), expression)
                    known[target] = eval(python.replace("~", "1^")) & 1
        if outputs[0] not in known:
            return None
        results.append(known[outputs[0]])
    return {(0, 1): "buffer", (1, 0): "inverter"}.get(tuple(results))


# Copy each netlist without the cells that drive nothing (fillers, antenna
# diodes, decaps), which are millions of instances at the top
def clean_netlists(paths, cells, out):
    empty = sorted(name for name, cell in cells.items() if cell["kind"] == "no_output")
    one_line = re.compile(r"^\s*(?:" + "|".join(re.escape(name) for name in empty) + r")\s+\S+\s*\([^;]*\)\s*;\s*$")
    texts = []
    cleaned = []
    for number, path in enumerate(paths):
        lines = []
        dropped = 0
        with open(path) as netlist:
            for line in netlist:
                if one_line.match(line):
                    dropped += 1
                    lines.append("\n")
                else:
                    lines.append(line)
        target = out / f"netlist_{number}.v"
        target.write_text("".join(line for line in lines if line != "\n"))
        texts.append((path, "".join(lines)))
        cleaned.append(str(target))
        print(f"scan_shift: {path}: dropped {dropped} cells that drive nothing, wrote {target}")
    return texts, cleaned


class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.parent = []
        self.leaves = []
        self.top_bits = {}
        self.elaborate(top, "", None)

    def node(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, node):
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[second] = first

    def local(self, nodes, bit):
        if bit[0] == "const":
            return self.node()
        key = bit[1:]
        if key not in nodes:
            nodes[key] = self.node()
        return nodes[key]

    # Flatten one module into nodes, partition instances included
    def elaborate(self, name, path, port_nodes):
        module = self.modules[name]
        nodes = dict(port_nodes or {})
        if port_nodes is None:
            for port in module.port_order:
                if port not in module.directions:
                    raise NetlistError(f"{module.source}: port {port} of {name} has no direction")
                for bit in module.bits_of(port):
                    self.top_bits[bit] = (module.directions[port], self.local(nodes, ("net",) + bit))
        for left, right in module.assigns:
            left_bits = expand(module, left)
            right_bits = expand(module, right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{module.source}: an assignment in {name} joins {len(left_bits)} bits to {len(right_bits)}")
            for target, source in zip(left_bits, right_bits):
                self.join(self.local(nodes, target), self.local(nodes, source))
        for cell, instance, connections in module.instances:
            full = f"{path}{instance}"
            if cell in self.modules:
                inner = self.modules[cell]
                inner_nodes = {}
                for pin, parts in connections.items():
                    if pin not in inner.directions:
                        raise NetlistError(f"{module.source}: {full} connects {pin}, which {cell} does not have")
                    bits = expand(module, parts)
                    pin_bits = inner.bits_of(pin)
                    if bits and len(bits) != len(pin_bits):
                        raise NetlistError(f"{module.source}: {full} connects {len(bits)} bits to the {len(pin_bits)} of {pin}")
                    for pin_bit, bit in zip(pin_bits, bits):
                        inner_nodes[pin_bit] = self.local(nodes, bit)
                self.elaborate(cell, f"{full}/", inner_nodes)
                continue
            if cell not in self.cells:
                raise NetlistError(f"{module.source}: no model of cell {cell} (instance {full})")
            pins = {}
            for pin, parts in connections.items():
                if pin not in self.cells[cell]["pins"]:
                    raise NetlistError(f"{module.source}: {full} connects {pin}, which {cell} does not have")
                bits = expand(module, parts)
                if len(bits) > 1:
                    pins[pin] = [self.local(nodes, bit) for bit in bits]
                elif bits:
                    pins[pin] = self.local(nodes, bits[0])
            self.leaves.append((full, cell, path.rstrip("/"), pins))

    # Index drivers and loads by net
    def index(self):
        self.drivers = {}
        self.loads = {}
        for number, (_, cell, _, pins) in enumerate(self.leaves):
            directions = self.cells[cell]["pins"]
            for pin, nodes in pins.items():
                for node in nodes if isinstance(nodes, list) else [nodes]:
                    net = self.find(node)
                    if directions[pin] == "output":
                        self.drivers.setdefault(net, []).append((number, pin))
                    else:
                        self.loads.setdefault(net, []).append((number, pin))
        self.ports_on = {}
        for (name, index), (direction, node) in self.top_bits.items():
            self.ports_on.setdefault(self.find(node), []).append((direction, name, index))

    def kind(self, number):
        return self.cells[self.leaves[number][1]]["kind"]

    def pin_net(self, number, pin):
        node = self.leaves[number][3].get(pin)
        return None if node is None or isinstance(node, list) else self.find(node)

    def output_pin(self, number):
        pins = self.cells[self.leaves[number][1]]["pins"]
        return next(pin for pin, direction in pins.items() if direction == "output")

    def input_pin(self, number):
        pins = self.cells[self.leaves[number][1]]["pins"]
        return next(pin for pin, direction in pins.items() if direction == "input")

    # Find the clock port behind a flop's clock pin, through buffers and gates
    def clock_of(self, net, memo):
        path = []
        while True:
            if net is None:
                result = "an open input"
                break
            if net in memo:
                result = memo[net]
                break
            path.append(net)
            ports = [name for direction, name, _ in self.ports_on.get(net, []) if direction == "input"]
            drivers = self.drivers.get(net, [])
            if len(ports) + len(drivers) != 1:
                result = f"a net with {len(ports) + len(drivers)} drivers"
                break
            if ports:
                result = ports[0]
                break
            number, _ = drivers[0]
            kind = self.kind(number)
            if kind == "clock_gate":
                net = self.pin_net(number, "CLK")
            elif kind in ("buffer", "inverter"):
                net = self.pin_net(number, self.input_pin(number))
            else:
                result = f"{self.leaves[number][1]} {self.leaves[number][0]}"
                break
        for item in path:
            memo[item] = result
        return result

    # Follow nets through buffers to the scan inputs and ports they reach
    def scan_loads(self, starts):
        stack = list(starts)
        visited = set()
        found = []
        ports = []
        while stack:
            net, inverted = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for direction, name, index in self.ports_on.get(net, []):
                if direction == "output":
                    ports.append((name, index, inverted))
            for number, pin in self.loads.get(net, []):
                kind = self.kind(number)
                if kind == "scan_flop" and pin == "SCD":
                    found.append((number, inverted))
                elif kind in ("buffer", "inverter"):
                    output = self.pin_net(number, self.output_pin(number))
                    if output is not None:
                        stack.append((output, inverted ^ (kind == "inverter")))
        return found, ports

    # Walk chain k from scan_in[k], one scan flop at a time
    def trace(self, chain, limit):
        if ("scan_in", chain) not in self.top_bits:
            return {"members": [], "end": f"scan_in[{chain}] does not exist"}
        starts = [(self.find(self.top_bits[("scan_in", chain)][1]), False)]
        members = []
        inverted = False
        on_chain = set()
        where = f"scan_in[{chain}]"
        while True:
            found, ports = self.scan_loads(starts)
            outputs = [(name, index) for name, index, _ in ports if name == "scan_out"]
            if len(found) > 1:
                names = ", ".join(self.leaves[number][0] for number, _ in found[:3])
                return {"members": members, "end": f"{where} feeds {len(found)} scan inputs ({names})"}
            if found and outputs:
                return {"members": members, "end": f"{where} reaches scan_out[{outputs[0][1]}] and also the scan input of "
                                                   f"{self.leaves[found[0][0]][0]}"}
            if not found:
                if outputs == [("scan_out", chain)]:
                    inverted ^= next(flip for name, index, flip in ports if (name, index) == ("scan_out", chain))
                    return {"members": members, "end": "ok", "inverted": inverted}
                if outputs:
                    return {"members": members, "end": f"{where} reaches scan_out{[index for _, index in outputs]} "
                                                       f"instead of scan_out[{chain}]"}
                return {"members": members, "end": f"{where} reaches no scan input and no scan_out"}
            number, flip = found[0]
            if number in on_chain:
                return {"members": members, "end": f"the chain comes back to {self.leaves[number][0]}"}
            if len(members) > limit:
                return {"members": members, "end": f"the chain runs on past {limit} flops"}
            inverted ^= flip
            members.append(number)
            on_chain.add(number)
            where = f"the output of {self.leaves[number][0]}"
            starts = [(self.pin_net(number, pin), flipped) for pin, flipped in (("Q", False), ("Q_N", True))]
            starts = [(net, flipped) for net, flipped in starts if net is not None]
            if not starts:
                return {"members": members, "end": f"{where} is open"}


def read_netlists(paths, cells, out):
    texts, cleaned = clean_netlists(paths, cells, out)
    modules = {}
    for path, text in texts:
        for module in Parser(strip_comments(text), path).modules():
            if module.name in modules:
                raise NetlistError(f"module {module.name} is defined in both {modules[module.name].source} and {path}")
            if module.name in cells:
                raise NetlistError(f"module {module.name} in {path} has the name of a kit cell")
            modules[module.name] = module
    return modules, cleaned


# Check the stitched netlist against the plan of its chains
def check_structure(design, level, netlist_design, chains, max_length):
    plan = CHAIN_PLAN[level]
    faults = []
    planned = {}
    for first, count, region, clock in plan:
        if clock not in [entry["port"] for entry in netlist_design["clocks"]]:
            faults.append(f"the chain plan names clock {clock}, which the design description does not list")
        for chain in range(first, first + count):
            planned[chain] = (region, clock)
    if sorted(planned) != list(range(chains)):
        faults.append(f"the interface gives chains {min(planned)} to {max(planned)}, but {level} has {chains} scan ports")

    # Sort every scan flop by partition instance and clock
    memo = {}
    flops = {}
    other = []
    for number, (name, cell, region, pins) in enumerate(design.leaves):
        kind = design.kind(number)
        if kind == "scan_flop":
            clock_net = design.pin_net(number, "CLK")
            clock = design.clock_of(clock_net, memo) if clock_net is not None else "an open input"
            flops[number] = (region, clock)
        elif kind in ("flop", "latch"):
            other.append(name)
    if other:
        faults.append(f"{len(other)} flops or latches have no scan input, first {other[0]}")
    for number, (region, clock) in flops.items():
        if clock not in [entry["port"] for entry in netlist_design["clocks"]]:
            faults.append(f"the clock of {design.leaves[number][0]} comes from {clock}, not from a clock port")
            break

    traces = {}
    for chain in range(chains):
        trace = design.trace(chain, 4 * max_length)
        members = trace["members"]
        places = sorted({flops[number] for number in members})
        record = {
            "length": len(members) if trace["end"] == "ok" else None,
            "reached": len(members),
            "inverted": trace.get("inverted", False),
            "end": trace["end"],
            "first": design.leaves[members[0]][0] if members else None,
            "last": design.leaves[members[-1]][0] if members else None,
            "places": [f"{region or level} on {clock}" for region, clock in places],
            "faults": [],
        }
        if trace["end"] != "ok":
            record["faults"].append(f"breaks after {len(members)} flops: {trace['end']}")
        if chain in planned and places and places != [planned[chain]]:
            region, clock = planned[chain]
            record["faults"].append(f"holds flops of {', '.join(record['places'])}, but the interface places it in "
                                    f"{region or level} on {clock}")
        if len(members) > max_length:
            record["faults"].append(f"holds {len(members)} flops, over the limit of {max_length}")
        traces[chain] = record

    # Each group of chains must hold every scan flop of its place
    groups = []
    for first, count, region, clock in plan:
        total = sum(1 for place in flops.values() if place == (region, clock))
        stitched = sum(traces[chain]["reached"] for chain in range(first, min(first + count, chains)))
        groups.append({"first": first, "last": first + count - 1, "place": f"{region or level} on {clock}",
                       "flops": total, "stitched": stitched})
        if total != stitched:
            faults.append(f"chains {first} to {first + count - 1} hold {stitched} flops, but {region or level} "
                          f"has {total} scan flops on {clock}")
    unplanned = [number for number, place in flops.items() if place not in [(region, clock) for _, _, region, clock in plan]]
    if unplanned:
        faults.append(f"{len(unplanned)} scan flops lie in no planned group, first {design.leaves[unplanned[0]][0]} "
                      f"in {flops[unplanned[0]][0] or level} on {flops[unplanned[0]][1]}")
    return traces, groups, faults, len(flops), len(other)


# Give each chain a walking pattern and then its own random bits
def chain_stimulus(chains, cycles, seed):
    generator = random.Random(seed)
    streams = []
    for chain in range(chains):
        bits = [0] * (WALKING_BITS // 2) + [1] * (WALKING_BITS // 2)
        bits += [generator.getrandbits(1) for _ in range(cycles - WALKING_BITS)]
        streams.append(bits)
    return streams


def write_bench(arguments):
    netlist_design = json.loads(Path(arguments.design).read_text())
    level = netlist_design["top"]
    if level not in CHAIN_PLAN:
        fail(f"no chain plan for {level}")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        cells = read_cell_models(arguments.cells)
        for name in ("sg13g2_slgcp_1", "sg13g2_sdfrbpq_1", "sg13g2_buf_1"):
            if name not in cells:
                fail(f"no model of {name} in {', '.join(arguments.cells)}")
        print(f"scan_shift: read {len(cells)} cell models")
        modules, cleaned = read_netlists(arguments.netlist, cells, out)
        if level not in modules:
            fail(f"no module {level} in {', '.join(arguments.netlist)}")
        for name in modules:
            if name != level and name not in netlist_design["macros"]:
                fail(f"module {name} is not a partition that the design description lists")
        design = Design(modules, cells, level)
        design.index()
    except NetlistError as error:
        fail(str(error))
    boxes = sorted({cell for _, cell, _, _ in design.leaves if cell in netlist_design["macros"]})
    partitions = sorted({region for _, _, region, _ in design.leaves if region})
    print(f"scan_shift: {level} holds {len(design.leaves)} cells, partitions {partitions or 'none'}, "
          f"memories {boxes or 'none'} as empty boxes")

    ports = {}
    for (name, index), (direction, _) in design.top_bits.items():
        ports.setdefault(name, []).append(index)
    for name in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if name not in ports:
            fail(f"{level} has no port {name}")
    chains = len(ports["scan_in"])
    if sorted(ports["scan_in"]) != list(range(chains)) or sorted(ports["scan_out"]) != list(range(chains)):
        fail("scan_in and scan_out differ in width or do not start at bit 0")

    clocks = [clock["port"] for clock in netlist_design["clocks"]]
    resets = [netlist_design["reset"]] + netlist_design.get("more_resets", [])
    inactive = {reset["port"]: (1 if reset["active"] == "low" else 0) for reset in resets}
    for name in clocks + list(inactive):
        if name not in ports:
            fail(f"{level} has no port {name} named in {arguments.design}")

    # Trace every chain in the netlist
    traces, groups, faults, scan_flops, plain_flops = check_structure(design, level, netlist_design, chains, arguments.max_length)
    print(f"scan_shift: {level} has {chains} scan ports, {scan_flops} scan flops and {plain_flops} other flops or latches")
    for group in groups:
        print(f"scan_shift: netlist chains {group['first']} to {group['last']} hold {group['stitched']} of the "
              f"{group['flops']} scan flops of {group['place']}")
    for fault in faults:
        print(f"scan_shift: netlist fault: {fault}")
    for chain, record in traces.items():
        for fault in record["faults"]:
            print(f"scan_shift: netlist fault: chain {chain}: {fault}")

    cycles = arguments.max_search + TAIL_BITS
    streams = chain_stimulus(chains, cycles, arguments.seed)
    with open(out / "stimulus.hex", "w") as stimulus:
        for cycle in range(cycles):
            word = sum(streams[chain][cycle] << chain for chain in range(chains))
            stimulus.write(f"{word:x}\n")

    # The four-state run needs only to flush the longest whole chain
    lengths = [record["length"] for record in traces.values() if record["length"] is not None]
    four_state_cycles = min(cycles, max(lengths + [0]) + FOUR_STATE_MARGIN)

    # Hold the shift mode and tie every other input low
    declarations = []
    holds = []
    names = []
    for port in modules[level].port_order:
        direction = modules[level].directions[port]
        span = modules[level].declared[port]
        vector = f"[{span[0]}:{span[1]}] " if span is not None else ""
        declarations.append(f"  logic {vector}{port};")
        names.append(port)
        if direction != "input" or port in clocks or port == "scan_in":
            continue
        if port in inactive:
            holds.append(f"    {port} = 1'b{inactive[port]};")
        elif port in ("test_mode", "scan_en"):
            holds.append(f"    {port} = 1'b1;")
        else:
            holds.append(f"    {port} = '0;")
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    rise = "\n".join(f"      {clock} = 1'b1;" for clock in clocks)
    fall = "\n".join(f"      {clock} = 1'b0;" for clock in clocks)
    start = "\n".join(f"    {clock} = 1'b0;" for clock in clocks)
    stimulus_path = (out / "stimulus.hex").resolve()

    bench = f"""// Scan shift bench of {level}
// Written by tests/scan_shift/scan_bench.py

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CYCLES = {cycles};

{chr(10).join(declarations)}

  {level} dut (
{connections}
  );

  logic [{chains - 1}:0] stimulus [CYCLES];
  int                 cycles;
  int                 file;
  string              output_name;

  initial begin
    // Stop at once if a file cannot be opened
    file = $fopen("{stimulus_path}", "r");
    if (file == 0)
      $fatal(1, "scan_shift: cannot read {stimulus_path}");
    $fclose(file);
    $readmemh("{stimulus_path}", stimulus);
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = CYCLES;
    if (!$value$plusargs("out=%s", output_name))
      $fatal(1, "scan_shift: no +out= file given");
    file = $fopen(output_name, "w");
    if (file == 0)
      $fatal(1, "scan_shift: cannot write %0s", output_name);

    // Hold the shift mode
{start}
{chr(10).join(holds)}
    scan_in = '0;
    #20;

    // Shift one bit a 40 ns cycle and sample scan_out before the edge
    for (int t = 0; t < cycles; t++) begin
      if ($isunknown(stimulus[t]))
        $fatal(1, "scan_shift: stimulus cycle %0d is unknown", t);
      scan_in = stimulus[t];
      #5;
      $fwrite(file, "%b\\n", scan_out);
      #15;
{rise}
      #20;
{fall}
      if (t % 500 == 0)
        $display("scan_shift: cycle %0d of %0d", t, cycles);
    end

    $fclose(file);
    $display("scan_shift: shifted %0d cycles", cycles);
    $finish;
  end

endmodule
"""
    (out / "scan_shift_tb.sv").write_text(bench)
    (out / "bench.json").write_text(json.dumps({
        "level": level, "chains": chains, "cycles": cycles, "four_state_cycles": four_state_cycles,
        "seed": arguments.seed, "scan_flops": scan_flops, "plain_flops": plain_flops, "max_length": arguments.max_length,
        "netlists": cleaned, "faults": faults, "groups": groups,
        "traces": {str(chain): record for chain, record in traces.items()}}, indent=1) + "\n")
    (out / "netlists.txt").write_text("\n".join(cleaned) + "\n")
    print(f"scan_shift: wrote {out / 'scan_shift_tb.sv'} for {chains} chains, {cycles} cycles in two states "
          f"and {four_state_cycles} in four")


# Pack bits into an integer, cycle 0 in bit 0
def pack(bits):
    return int("".join(str(bit) for bit in reversed(bits)), 2)


# Find the delay at which a chain's output repeats its input
def match_delay(sent, seen, cycles, max_search, inverted=False):
    flip = (1 << cycles) - 1 if inverted else 0
    for delay in range(max_search + 1):
        mask = (1 << (cycles - delay)) - 1
        if ((seen >> delay) ^ sent ^ flip) & mask == 0:
            return delay
    return None


# Find the delay with the fewest wrong bits
def closest_delay(sent, seen, cycles, max_search):
    best = None
    for delay in range(max_search + 1):
        mask = (1 << (cycles - delay)) - 1
        errors = bin(((seen >> delay) ^ sent) & mask).count("1")
        if best is None or errors < best[1]:
            best = (delay, errors)
    return best


# Read one simulator's samples as strings of 0, 1, x and z per chain
def read_samples(path, chains, cycles, level):
    if not path.exists():
        fail(f"{level}: no samples in {path}")
    lines = path.read_text().split()
    if len(lines) != cycles:
        fail(f"{level}: {len(lines)} samples of scan_out in {path}, expected {cycles}")
    for number, line in enumerate(lines):
        if len(line) != chains or re.fullmatch(r"[01xzXZ]+", line) is None:
            fail(f"{level}: unreadable sample {number + 1} in {path}: {line}")
    return ["".join(line[chains - 1 - chain] for line in lines).lower() for chain in range(chains)]


def judge(arguments):
    out = Path(arguments.out)
    bench = json.loads((out / "bench.json").read_text())
    level = bench["level"]
    chains = bench["chains"]
    cycles = bench["cycles"]
    four_cycles = bench["four_state_cycles"]
    max_length = bench["max_length"]
    two_state = read_samples(out / "two_state.txt", chains, cycles, level)
    four_state = read_samples(out / "four_state.txt", chains, four_cycles, level)

    streams = chain_stimulus(chains, cycles, bench["seed"])
    max_search = cycles - TAIL_BITS

    failures = list(bench["faults"])
    for fault in bench["faults"]:
        print(f"scan_shift: FAIL netlist: {fault}")
    lengths = {}
    for chain in range(chains):
        record = bench["traces"][str(chain)]
        expected = record["length"]
        inverted = record["inverted"]
        sent = pack(streams[chain])
        if re.search("[xz]", two_state[chain]):
            fail(f"{level}: the two-state run gave an unknown bit on scan_out[{chain}]")
        seen = pack([int(bit) for bit in two_state[chain]])
        delay = match_delay(sent, seen, cycles, max_search, inverted)
        lengths[chain] = delay
        place = ", ".join(record["places"]) or "no flops"
        problems = []

        # Diagnose a chain whose pattern never came out
        if delay is None:
            tail = seen >> max_search
            if tail in (0, (1 << TAIL_BITS) - 1):
                problems.append(f"scan_out[{chain}] stays at {tail & 1}, so the chain is cut or missing")
            else:
                others = [other for other in range(chains)
                          if other != chain and match_delay(pack(streams[other]), seen, cycles, max_search) is not None]
                if others:
                    problems.append(f"scan_out[{chain}] carries the pattern of scan_in{others}")
                else:
                    near, errors = closest_delay(sent, seen, cycles, max_search)
                    problems.append(f"pattern never matched; closest at {near} flops with {errors} wrong bits of "
                                    f"{cycles - near}")
        else:
            if delay == 0:
                problems.append("scan_in reaches scan_out through no flop")
            if delay > max_length:
                problems.append(f"{delay} flops, over the limit of {max_length}")
            if expected is not None and delay != expected:
                problems.append(f"the netlist stitches {expected}")

        # After the flush every four-state bit must be known and match
        flush = delay if delay is not None else expected
        if flush is not None and flush >= four_cycles:
            problems.append(f"the four-state run of {four_cycles} cycles is too short to flush the chain")
        elif flush is None:
            if four_state[chain][-1] not in "01":
                problems.append(f"scan_out[{chain}] is still unknown at the end of the four-state run")
        else:
            unknown = [cycle for cycle in range(flush, four_cycles) if four_state[chain][cycle] not in "01"]
            if unknown:
                problems.append(f"scan_out[{chain}] is unknown in {len(unknown)} cycles after the flush, "
                                f"first at cycle {unknown[0]}")
            else:
                wrong = [cycle for cycle in range(flush, four_cycles)
                         if int(four_state[chain][cycle]) != streams[chain][cycle - flush] ^ inverted]
                if wrong:
                    problems.append(f"the four-state run differs from the pattern in {len(wrong)} cycles, first at "
                                    f"cycle {wrong[0]}")

        # Start with what the simulation showed, then what the netlist shows
        problems += [f"the netlist chain {fault}" for fault in record["faults"]]
        shown = [f"{delay} flops"] if delay is not None else []
        if inverted:
            shown.append("inverted")
        if problems:
            failures.append(chain)
            print(f"scan_shift: FAIL chain {chain:2}: {'; '.join(shown + problems)}")
        else:
            print(f"scan_shift: ok   chain {chain:2}: {', '.join(shown)}, as stitched, in {place}, known after the flush")

    total = sum(length for length in lengths.values() if length is not None)
    for group in bench["groups"]:
        measured = [lengths.get(chain) for chain in range(group["first"], group["last"] + 1)]
        shifted = sum(length for length in measured if length is not None)
        verdict = "ok  " if shifted == group["flops"] and None not in measured else "FAIL"
        print(f"scan_shift: {verdict} chains {group['first']} to {group['last']} shift {shifted} of the "
              f"{group['flops']} scan flops of {group['place']}")
        if verdict == "FAIL":
            failures.append(f"group {group['first']}")
    print(f"scan_shift: {total} flops shifted on {sum(1 for length in lengths.values() if length is not None)} of "
          f"{chains} chains; the netlist has {bench['scan_flops']} scan flops and {bench['plain_flops']} other flops")
    if total != bench["scan_flops"]:
        failures.append("count")
    if failures:
        print(f"SCAN_SHIFT FAIL {level}: {len(failures)} failures, chain lengths "
              f"{[lengths.get(chain) for chain in range(chains)]}")
        sys.exit(1)
    print(f"SCAN_SHIFT PASS {level}: {chains} chains of {min(lengths.values())} to {max(lengths.values())} flops, "
          f"{total} flops, each as stitched, placed as the interface gives, within {max_length} and known after the flush")


def main():
    parser = argparse.ArgumentParser(description="Write a scan shift bench, or judge its output")
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench")
    bench.add_argument("--design", required=True)
    bench.add_argument("--out", required=True)
    bench.add_argument("--cells", action="append", required=True)
    bench.add_argument("--seed", type=int, default=1)
    bench.add_argument("--max-search", type=int, default=1500)
    bench.add_argument("--max-length", type=int, default=700)
    bench.add_argument("netlist", nargs="+")
    verdict = commands.add_parser("judge")
    verdict.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "bench":
        write_bench(arguments)
    else:
        judge(arguments)


if __name__ == "__main__":
    main()
