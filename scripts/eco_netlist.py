#!/usr/bin/env python3
import argparse
import collections
import gzip
import heapq
import json
import random
import re
import sys
import time

PATTERN_GROUPS = 16
GROUP_BITS = 1024
WIDTH = PATTERN_GROUPS * GROUP_BITS
MASK = (1 << WIDTH) - 1
BIASES = [0.5, 0.5, 0.25, 0.75, 0.125, 0.875, 0.0625, 0.9375]
HELD_LOW = ("scan_en", "scan_mode")
EXHAUSTIVE_LIMIT = 18
RARE_ONES = 32
MATCH_CANDIDATES = 4
SMALL_SHARE = 0.4
SMALL_BITS = 4
REGION_LIMIT = 400
SUPPORT_LIMIT = 4000
CONST0 = "<const0>"
CONST1 = "<const1>"
ECO_INV = "INVx1_ASAP7_75t_R"
ECO_AND2 = "AND2x2_ASAP7_75t_R"
ECO_OR2 = "OR2x2_ASAP7_75t_R"
ECO_AO22 = "AO22x1_ASAP7_75t_R"
ECO_BUF = "BUFx2_ASAP7_75t_R"
ECO_ICG = "ICGx1_ASAP7_75t_L"


def log(message):
    print(message, file=sys.stderr, flush=True)


# LIBERTY

class LibCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = None
        self.evaluators = {}


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!()*+&|^']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return "(M^%s)" % primary()
        if token == "(":
            inner = disjunction()
            take()
            result = "(%s)" % inner
        elif token == "1":
            result = "M"
        elif token == "0":
            result = "0"
        else:
            result = "v[%r]" % token
        while peek() == "'":
            take()
            result = "(M^%s)" % result
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = "(%s^%s)" % (result, primary())
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = "(%s&%s)" % (result, exclusive())
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = "(%s|%s)" % (result, conjunction())
        return result

    code = disjunction()
    if position != len(tokens):
        raise ValueError("unparsed Liberty function: %s" % text)
    return code


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable|memory)\s*\(\s*\"?([^)\"]*?)\"?\s*\)\s*\{")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            stack = []
            cell = None
            for line in handle:
                match = group.match(line)
                if match:
                    kind, name = match.group(1), match.group(2).strip()
                    if kind == "cell":
                        cell = LibCell(name)
                        cells[name] = cell
                    elif kind in ("ff", "latch", "statetable") and cell is not None:
                        cell.sequential = cell.sequential or kind
                    elif kind == "memory" and cell is not None:
                        cell.sequential = "macro"
                    stack.append((kind, name))
                    opens = line.count("{") - 1
                    closes = line.count("}")
                else:
                    opens = line.count("{")
                    closes = line.count("}")
                    stripped = line.strip()
                    current = stack[-1] if stack else None
                    if current and current[0] in ("pin", "bus") and cell is not None:
                        if stripped.startswith("direction"):
                            cell.directions[current[1]] = stripped.split(":")[1].strip(" ;")
                        elif stripped.startswith("function"):
                            found = re.search(r"\"([^\"]*)\"", stripped)
                            if found:
                                cell.functions[current[1]] = found.group(1)
                    if stripped.startswith("clock_gating_integrated_cell") and cell is not None:
                        cell.sequential = "icg"
                for _ in range(opens):
                    stack.append(("", ""))
                for _ in range(closes):
                    if stack:
                        popped = stack.pop()
                        if popped[0] == "cell":
                            cell = None
    for cell in cells.values():
        if cell.sequential:
            continue
        for pin, text in cell.functions.items():
            if cell.directions.get(pin) == "output":
                cell.evaluators[pin] = eval("lambda v, M: " + parse_function(text))
    return cells


def pin_direction(libcell, pin):
    base = pin.split("[")[0]
    return libcell.directions.get(pin) or libcell.directions.get(base)


# VERILOG

TOKEN = re.compile(r"\\(\S+)|(/\*.*?\*/|//[^\n]*)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)",
                   re.S)


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = []
        self.port_direction = {}
        self.ranges = {}
        self.instances = {}
        self.order = []


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, comment, word, constant, number, symbol = match.groups()
        if comment:
            continue
        if escaped is not None:
            tokens.append(("id", escaped))
        elif word is not None:
            tokens.append(("id", word))
        elif constant is not None:
            tokens.append(("const", constant))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", symbol))
    return tokens


def constant_bits(text):
    size, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return [CONST1 if (number >> index) & 1 else CONST0 for index in reversed(range(int(size)))]


def read_verilog(path):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    netlist = Netlist()
    position = 0

    def expect(symbol):
        nonlocal position
        if tokens[position][1] != symbol:
            raise ValueError("%s: expected %s near token %d (%s)" % (path, symbol, position, tokens[position][1]))
        position += 1

    def bits_of(name):
        if name in netlist.ranges:
            high, low = netlist.ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return [name]

    def expression():
        nonlocal position
        kind, value = tokens[position]
        if value == "{":
            position += 1
            bits = []
            while tokens[position][1] != "}":
                bits.extend(expression())
                if tokens[position][1] == ",":
                    position += 1
            position += 1
            return bits
        if kind == "const":
            position += 1
            return constant_bits(value)
        if kind == "id":
            position += 1
            if tokens[position][1] == "[":
                high = int(tokens[position + 1][1])
                if tokens[position + 2][1] == ":":
                    low = int(tokens[position + 3][1])
                    position += 5
                    step = -1 if high >= low else 1
                    return ["%s[%d]" % (value, index) for index in range(high, low + step, step)]
                position += 3
                return ["%s[%d]" % (value, high)]
            return bits_of(value)
        raise ValueError("%s: unexpected %s in a connection" % (path, value))

    while position < len(tokens):
        kind, value = tokens[position]
        if value == "module":
            netlist.name = tokens[position + 1][1]
            position += 2
            if tokens[position][1] == "(":
                while tokens[position][1] != ")":
                    position += 1
                position += 1
            expect(";")
        elif value in ("input", "output", "inout", "wire"):
            position += 1
            span = None
            if tokens[position][1] == "[":
                span = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
                position += 5
            while True:
                name = tokens[position][1]
                position += 1
                if span:
                    netlist.ranges[name] = span
                if value != "wire":
                    netlist.ports.append(name)
                    netlist.port_direction[name] = value
                if tokens[position][1] == ",":
                    position += 1
                    continue
                expect(";")
                break
        elif value == "assign":
            raise ValueError("%s: assign statements are not supported" % path)
        elif value == "endmodule":
            position += 1
        elif kind == "id":
            master = value
            position += 1
            if tokens[position][1] == "#":
                depth = 0
                position += 1
                while True:
                    symbol = tokens[position][1]
                    position += 1
                    if symbol == "(":
                        depth += 1
                    elif symbol == ")":
                        depth -= 1
                        if depth == 0:
                            break
            name = tokens[position][1]
            position += 1
            expect("(")
            connections = {}
            while tokens[position][1] != ")":
                expect(".")
                pin = tokens[position][1]
                position += 1
                expect("(")
                if tokens[position][1] == ")":
                    bits = []
                else:
                    bits = expression()
                expect(")")
                connections[pin] = bits
                if tokens[position][1] == ",":
                    position += 1
            expect(")")
            expect(";")
            netlist.instances[name] = [master, connections]
            netlist.order.append(name)
        else:
            raise ValueError("%s: unexpected token %s" % (path, value))
    return netlist


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def net_text(name):
    if name == CONST0:
        return "1'b0"
    if name == CONST1:
        return "1'b1"
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]", name)
    if match:
        return name
    return escape(name)


def write_verilog(netlist, path, header):
    port_bits = set()
    for port in netlist.ports:
        if port in netlist.ranges:
            high, low = netlist.ranges[port]
            for index in range(min(high, low), max(high, low) + 1):
                port_bits.add("%s[%d]" % (port, index))
        else:
            port_bits.add(port)
    nets = set()
    for master, connections in netlist.instances.values():
        for bits in connections.values():
            nets.update(bits)
    nets -= port_bits
    nets.discard(CONST0)
    nets.discard(CONST1)
    with open(path, "w") as out:
        out.write("// %s\n" % header)
        out.write("module %s (%s);\n" % (netlist.name, ",\n    ".join(netlist.ports)))
        for port in netlist.ports:
            span = netlist.ranges.get(port)
            width = " [%d:%d]" % span if span else ""
            out.write(" %s%s %s;\n" % (netlist.port_direction[port], width, port))
        for net in sorted(nets):
            out.write(" wire %s;\n" % escape(net))
        for name in netlist.order:
            master, connections = netlist.instances[name]
            pins = []
            for pin, bits in connections.items():
                if len(bits) == 1:
                    pins.append(".%s(%s)" % (pin, net_text(bits[0])))
                elif not bits:
                    pins.append(".%s()" % pin)
                else:
                    pins.append(".%s({%s})" % (pin, ",\n    ".join(net_text(bit) for bit in bits)))
            out.write(" %s %s (%s);\n" % (master, escape(name), ",\n    ".join(pins)))
        out.write("endmodule\n")


# DESIGN VIEW

def pin_bits(pin, bits):
    if len(bits) == 1:
        return [(pin, bits[0])]
    width = len(bits)
    return [("%s[%d]" % (pin, width - 1 - index), bit) for index, bit in enumerate(bits)]


class Design:
    def __init__(self, netlist, library, label):
        self.netlist = netlist
        self.library = library
        self.label = label
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.flops = {}
        self.icgs = {}
        self.macros = {}
        self.ties = {}
        self.combinational = []
        unknown = set()
        for name, (master, connections) in netlist.instances.items():
            cell = library.get(master)
            if cell is None:
                unknown.add(master)
                continue
            for pin, bits in connections.items():
                for bit_pin, net in pin_bits(pin, bits):
                    direction = pin_direction(cell, bit_pin)
                    if direction == "output":
                        self.driver[net] = (name, bit_pin)
                    elif direction == "input":
                        self.loads[net].append((name, bit_pin))
                    else:
                        raise ValueError("%s: pin %s of %s has no direction" % (label, bit_pin, master))
            if cell.sequential == "icg":
                self.icgs[name] = connections
            elif cell.sequential in ("ff", "latch"):
                if cell.sequential == "latch" or "CLK" not in connections:
                    raise ValueError("%s: unsupported sequential cell %s (%s)" % (label, name, master))
                self.flops[name] = connections
            elif cell.sequential:
                self.macros[name] = connections
            elif all(text in ("0", "1") for text in cell.functions.values()) and cell.functions:
                self.ties[name] = connections
            else:
                self.combinational.append(name)
        if unknown:
            raise ValueError("%s: cells without a Liberty view: %s" % (label, " ".join(sorted(unknown))))
        self.inputs = []
        self.outputs = []
        for port in netlist.ports:
            bits = self.port_bits(port)
            if netlist.port_direction[port] == "input":
                self.inputs.extend(bits)
            else:
                self.outputs.extend(bits)
        self.order_cells()

    def port_bits(self, port):
        if port in self.netlist.ranges:
            high, low = self.netlist.ranges[port]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (port, index) for index in range(high, low + step, step)]
        return [port]

    def pin(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin)
        return bits[0] if bits else None

    def order_cells(self):
        members = set(self.combinational)
        waiting = {}
        users = collections.defaultdict(list)
        for name in self.combinational:
            master, connections = self.netlist.instances[name]
            cell = self.library[master]
            count = 0
            for pin, bits in connections.items():
                if pin in cell.evaluators or not bits:
                    continue
                source = self.driver.get(bits[0])
                if source and source[0] in members:
                    users[source[0]].append(name)
                    count += 1
            waiting[name] = count
        ready = [name for name, count in waiting.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        self.combinational_members = members
        if len(order) != len(self.combinational):
            raise ValueError("%s: combinational loop through %d cells" % (self.label, len(self.combinational) - len(order)))
        self.combinational = order

    def clock_path(self, net):
        gates = []
        seen = 0
        while True:
            seen += 1
            if seen > 200:
                raise ValueError("%s: clock path of %s does not end" % (self.label, net))
            source = self.driver.get(net)
            if source is None:
                if net in self.inputs:
                    return net, gates
                raise ValueError("%s: clock net %s is undriven" % (self.label, net))
            instance, pin = source
            if instance in self.icgs:
                gates.append(instance)
                net = self.pin(instance, "CLK")
                continue
            master, connections = self.netlist.instances[instance]
            cell = self.library[master]
            inputs = [p for p in connections if pin_direction(cell, p) == "input"]
            if len(inputs) != 1 or cell.functions.get(pin) not in ("A", "(A)"):
                raise ValueError("%s: clock net %s passes %s (%s)" % (self.label, net, instance, master))
            net = connections[inputs[0]][0]

    def levels(self):
        depth = {}
        for name in self.combinational:
            master, connections = self.netlist.instances[name]
            cell = self.library[master]
            level = 0
            for pin, bits in connections.items():
                if pin not in cell.evaluators and bits:
                    level = max(level, depth.get(bits[0], 0))
            for pin in cell.evaluators:
                if connections.get(pin):
                    depth[connections[pin][0]] = level + 1
        return depth

    def clock_nets(self):
        marked = set()
        pending = []
        for name, connections in self.flops.items():
            pending.append(connections["CLK"][0])
        for name, connections in self.icgs.items():
            pending.append(connections["GCLK"][0])
            pending.append(connections["CLK"][0])
        for name, connections in self.macros.items():
            for pin, bits in connections.items():
                if pin.lower() in ("clk", "clock"):
                    pending.extend(bits)
        while pending:
            net = pending.pop()
            if net in marked:
                continue
            marked.add(net)
            source = self.driver.get(net)
            if source is None:
                continue
            instance, pin = source
            if instance in self.icgs:
                pending.append(self.pin(instance, "CLK"))
                continue
            if instance in self.flops or instance in self.macros:
                continue
            master, connections = self.netlist.instances[instance]
            cell = self.library[master]
            inputs = [p for p in connections if pin_direction(cell, p) == "input"]
            if len(inputs) == 1:
                pending.append(connections[inputs[0]][0])
        return marked

    def simulate(self, sources):
        values = {CONST0: 0, CONST1: MASK}
        for net in self.inputs:
            values[net] = 0 if net in HELD_LOW else sources["port:" + net]
        for name, connections in self.flops.items():
            state = sources["reg:" + name]
            for pin, bits in connections.items():
                if pin == "QN":
                    values[bits[0]] = state ^ MASK
                elif pin == "Q":
                    values[bits[0]] = state
        for name, connections in self.macros.items():
            cell = self.library[self.netlist.instances[name][0]]
            for pin, bits in connections.items():
                for bit_pin, net in pin_bits(pin, bits):
                    if pin_direction(cell, bit_pin) == "output":
                        values[net] = sources["macro:%s/%s" % (name, bit_pin)]
        for name, connections in self.icgs.items():
            values[connections["GCLK"][0]] = sources["gate:" + name]
        for name, connections in self.ties.items():
            cell = self.library[self.netlist.instances[name][0]]
            for pin, bits in connections.items():
                if pin in cell.functions:
                    values[bits[0]] = MASK if cell.functions[pin] == "1" else 0
        self.evaluate(self.combinational, values, MASK)
        return values

    def evaluate(self, cells, values, mask):
        instances = self.netlist.instances
        library = self.library
        for name in cells:
            master, connections = instances[name]
            cell = library[master]
            arguments = {}
            outputs = []
            for pin, bits in connections.items():
                if pin in cell.evaluators:
                    outputs.append((pin, bits[0]))
                else:
                    arguments[pin] = values.get(bits[0], 0) if bits else 0
            for pin, net in outputs:
                values[net] = cell.evaluators[pin](arguments, mask)

    def cone(self, net, limit=None):
        if not hasattr(self, "rank"):
            self.rank = {name: index for index, name in enumerate(self.combinational)}
        sources = []
        cells = set()
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen or current in (CONST0, CONST1):
                continue
            seen.add(current)
            if limit is not None and len(sources) > limit:
                return None
            source = self.driver.get(current)
            if source is None:
                if current in HELD_LOW:
                    sources.append((None, current, False))
                else:
                    sources.append(("port:" + current, current, False))
                continue
            instance, pin = source
            if instance in self.flops:
                sources.append(("reg:" + instance, current, pin == "QN"))
            elif instance in self.macros:
                sources.append(("macro:%s/%s" % (instance, pin), current, False))
            elif instance in self.icgs:
                sources.append(("gate:" + instance, current, False))
            elif instance in self.ties:
                sources.append((None, current, self.library[self.netlist.instances[instance][0]].functions[pin] == "1"))
            else:
                if instance in cells:
                    continue
                cells.add(instance)
                master, connections = self.netlist.instances[instance]
                cell = self.library[master]
                for other_pin, bits in connections.items():
                    if other_pin not in cell.evaluators and bits:
                        pending.append(bits[0])
        return sources, sorted(cells, key=self.rank.get)

    def source_keys(self):
        keys = ["port:" + net for net in self.inputs if net not in HELD_LOW]
        keys += ["reg:" + name for name in self.flops]
        for name, connections in self.macros.items():
            cell = self.library[self.netlist.instances[name][0]]
            for pin, bits in connections.items():
                for bit_pin, net in pin_bits(pin, bits):
                    if pin_direction(cell, bit_pin) == "output":
                        keys.append("macro:%s/%s" % (name, bit_pin))
        keys += ["gate:" + name for name in self.icgs]
        return keys

    def register_view(self, values):
        view = {}
        for name, connections in self.flops.items():
            domain, gates = self.clock_path(connections["CLK"][0])
            enable = MASK
            for gate in gates:
                enable &= values[self.pin(gate, "ENA")] | values.get(self.pin(gate, "SE"), 0)
            data = connections["D"][0]
            if "SE" in connections:
                scan = values[connections["SE"][0]]
                if scan:
                    raise ValueError("%s: scan enable of %s is not held low" % (self.label, name))
            view[name] = {"domain": domain, "gates": gates, "enable": enable, "data": data,
                          "data_value": values[data], "qn": connections.get("QN", [None])[0]}
        return view


def random_sources(keys, seed):
    # The first group is uniform. In the others each source has a bias of its own, and a bus may hold small
    # numbers alone, so that decoders of low addresses and counters near zero are reached.
    generator = random.Random(seed)
    bus_of = {}
    for key in keys:
        match = re.fullmatch(r"(.*)\[(\d+)\](\$.*)?", key)
        if match:
            bus_of[key] = (match.group(1), int(match.group(2)))
    buses = sorted({bus for bus, index in bus_of.values()})
    sources = {key: 0 for key in keys}
    for group in range(PATTERN_GROUPS):
        small = {bus for bus in buses if group > 0 and generator.random() < SMALL_SHARE}
        for key in sorted(keys):
            if group == 0:
                word = generator.getrandbits(GROUP_BITS)
            elif key in bus_of and bus_of[key][0] in small:
                word = generator.getrandbits(GROUP_BITS) if bus_of[key][1] < SMALL_BITS else 0
            else:
                word = biased_word(generator, generator.choice(BIASES))
            sources[key] |= word << (group * GROUP_BITS)
    return sources


def biased_word(generator, bias):
    if bias == 0.5:
        return generator.getrandbits(GROUP_BITS)
    low = bias < 0.5
    target = bias if low else 1 - bias
    word = generator.getrandbits(GROUP_BITS)
    while target < 0.5:
        if low:
            word &= generator.getrandbits(GROUP_BITS)
        else:
            word |= generator.getrandbits(GROUP_BITS)
        target *= 2
    return word


def register_name(instance):
    return instance.split("$")[0]


def unit_of(instance):
    return instance.split(".")[0]


# ECO

class Eco:
    def __init__(self, base, revised, library, base_values, revised_values, tainted):
        self.tainted = tainted
        self.proved = collections.Counter()
        self.unproved = []
        self.supports = {}
        self.base = base
        self.revised = revised
        self.library = library
        self.values1 = base_values
        self.values2 = revised_values
        self.cells = []
        self.cell_names = set()
        self.nets = []
        self.connections = []
        self.clocks = []
        self.scan = []
        self.removed = []
        self.counters = collections.Counter()
        self.realized = {}
        self.new_flop_qn = {}
        self.masters = {}
        self.stale = set()
        self.fresh = {}
        self.inverted_enables = {}
        self.rewired_units = {}
        self.before = 0
        self.index_signatures()

    # SIGNATURES OF THE BASE NETLIST
    def index_signatures(self):
        forbidden = self.base.clock_nets()
        levels = self.base.levels()
        buffers = ("BUF", "HB", "CKINV", "CLKBUF")
        self.signatures = {}
        for net, value in self.values1.items():
            if net in forbidden or value == 0 or value == MASK or net in (CONST0, CONST1):
                continue
            source = self.base.driver.get(net)
            if source is None and net not in self.base.inputs:
                continue
            if source and source[0] in self.base.icgs:
                continue
            buffered = 1 if source and self.base.netlist.instances[source[0]][0].startswith(buffers) else 0
            rank = (levels.get(net, 0), buffered, len(self.base.loads.get(net, ())), net)
            self.signatures.setdefault(value, []).append((rank, net))
        for entries in self.signatures.values():
            entries.sort()
            del entries[MATCH_CANDIDATES:]

    def match(self, value, net2=None):
        # A revised net that depends on a new register never matches. A match is proved over its whole
        # support where that is small. Beyond that, random patterns miss functions that differ only in a
        # corner (a wide compare that is nearly always true, say), so the match then needs a signature that
        # is not rare and the same registers, ports and macro pins in both cones.
        if net2 is not None and net2 in self.tainted:
            return None
        found = self.signatures.get(value)
        if not found:
            return None
        candidates = [entry for entry in found if entry[1] not in self.stale]
        if not candidates:
            return None
        if net2 is None:
            return candidates[0][1]
        inverted = value != self.values2.get(net2)
        rare = min(bin(value).count("1"), WIDTH - bin(value).count("1")) < RARE_ONES
        for rank, net1 in candidates:
            verdict = self.exhaustive(net2, net1, inverted)
            if verdict is None and not rare and self.support(self.revised, net2) == self.support(self.base, net1):
                self.proved[None] += 1
                self.unproved.append((net2, net1))
                return net1
            if verdict is True:
                self.proved[True] += 1
                return net1
        return None

    def support(self, design, net):
        key = (design.label, net)
        if key not in self.supports:
            cone = design.cone(net, SUPPORT_LIMIT)
            self.supports[key] = None if cone is None else frozenset(k for k, n, f in cone[0] if k is not None)
        return self.supports[key]

    def exhaustive(self, net2, net1, inverted):
        cone2 = self.revised.cone(net2, EXHAUSTIVE_LIMIT)
        cone1 = self.base.cone(net1, EXHAUSTIVE_LIMIT)
        if cone2 is None or cone1 is None:
            return None
        sources2, cells2 = cone2
        sources1, cells1 = cone1
        keys = sorted({key for key, net, flag in sources2 + sources1 if key is not None})
        if len(keys) > EXHAUSTIVE_LIMIT:
            return None
        size = 1 << len(keys)
        mask = (1 << size) - 1
        patterns = {}
        for index, key in enumerate(keys):
            period = 1 << (index + 1)
            block = ((1 << (period // 2)) - 1) << (period // 2)
            patterns[key] = block * (mask // ((1 << period) - 1))
        results = []
        for design, sources, cells, net in ((self.revised, sources2, cells2, net2), (self.base, sources1, cells1, net1)):
            values = {CONST0: 0, CONST1: mask}
            for key, source_net, flag in sources:
                value = 0 if key is None else patterns[key]
                values[source_net] = value ^ mask if flag else value
            design.evaluate(cells, values, mask)
            results.append(values[net])
        if inverted:
            results[1] ^= mask
        return results[0] == results[1]

    # NAMES
    def new_cell(self, unit, master, reason, name=None):
        if name is None:
            self.counters[unit] += 1
            name = "eco_%s_%d" % (unit, self.counters[unit])
            while name in self.base.netlist.instances or name in self.cell_names:
                self.counters[unit] += 1
                name = "eco_%s_%d" % (unit, self.counters[unit])
        self.cell_names.add(name)
        self.masters[name] = master
        self.cells.append({"name": name, "master": master, "unit": unit, "reason": reason})
        return name

    def new_net(self, name):
        self.nets.append({"name": name})
        return name

    def connect(self, instance, pin, net):
        self.connections.append({"inst": instance, "pin": pin, "net": net})

    # CONES
    def trial(self, build):
        saved = (len(self.cells), len(self.nets), len(self.connections), dict(self.realized),
                 collections.Counter(self.counters), set(self.cell_names), dict(self.fresh),
                 dict(self.inverted_enables), dict(self.masters))
        try:
            build()
            cost = len(self.cells) - saved[0]
        except ValueError:
            cost = None
        del self.cells[saved[0]:]
        del self.nets[saved[1]:]
        del self.connections[saved[2]:]
        self.realized, self.counters, self.cell_names, self.fresh, self.inverted_enables, self.masters = saved[3:]
        return cost

    def realize(self, net2, unit, reason):
        if net2 in (CONST0, CONST1):
            return net2
        if net2 in self.realized:
            return self.realized[net2]
        source = self.revised.driver.get(net2)
        if source is None:
            if net2 in self.revised.inputs:
                self.realized[net2] = net2
                return net2
            raise ValueError("revised net %s is undriven" % net2)
        instance, pin = source
        if instance in self.revised.ties:
            cell = self.library[self.revised.netlist.instances[instance][0]]
            result = CONST1 if cell.functions[pin] == "1" else CONST0
            self.realized[net2] = result
            return result
        if instance in self.new_flop_qn:
            self.realized[net2] = self.new_flop_qn[instance]
            return self.realized[net2]
        value = self.values2[net2]
        found = self.match(value, net2)
        if found:
            self.realized[net2] = found
            return found
        shared = self.fresh_net(value)
        if shared:
            self.realized[net2] = shared
            return shared
        if value in (0, MASK) and instance in self.revised.flops:
            raise ValueError("register %s has a constant output" % instance)
        inverse = self.match(value ^ MASK, net2)
        if inverse:
            name = self.new_cell(unit, ECO_INV, reason)
            result = self.new_net(name + "_y")
            self.connect(name, "A", inverse)
            self.connect(name, "Y", result)
            self.realized[net2] = result
            self.fresh.setdefault(value, result)
            return result
        if instance in self.revised.flops:
            raise ValueError("register output %s of %s matches no base net" % (net2, instance))
        if instance in self.revised.icgs or instance in self.revised.macros:
            raise ValueError("revised net %s comes from %s, which the base lacks" % (net2, instance))
        master, connections = self.revised.netlist.instances[instance]
        cell = self.library[master]
        name = self.new_cell(unit, master, reason)
        inputs = {}
        for other_pin, bits in connections.items():
            if pin_direction(cell, other_pin) == "output":
                result = self.new_net("%s_%s" % (name, other_pin.lower()))
                self.realized[bits[0]] = result
                self.fresh.setdefault(self.values2[bits[0]], result)
                self.connect(name, other_pin, result)
            else:
                inputs[other_pin] = bits[0]
        for other_pin, bit in inputs.items():
            self.connect(name, other_pin, self.realize(bit, unit, reason))
        return self.realized[net2]

    def gate(self, master, unit, reason, pins):
        name = self.new_cell(unit, master, reason)
        result = self.new_net(name + "_y")
        for pin, net in pins.items():
            self.connect(name, pin, net)
        self.connect(name, "Y", result)
        return result


    def cone_nets(self, net2):
        found = []
        seen = set()
        pending = [net2]
        while pending:
            net = pending.pop()
            if net in seen or net in (CONST0, CONST1):
                continue
            seen.add(net)
            found.append(net)
            value = self.values2.get(net)
            if value is None or self.match(value, net) or net in self.realized:
                continue
            source = self.revised.driver.get(net)
            if source is None or source[0] not in self.revised.combinational_members:
                continue
            master, connections = self.revised.netlist.instances[source[0]]
            cell = self.library[master]
            for pin, bits in connections.items():
                if pin not in cell.evaluators and bits:
                    pending.append(bits[0])
        return found

    def region(self, register):
        # fan-out-free cone of the D pin; a net that the change already reads stays outside
        base = self.base
        if not hasattr(base, "rank"):
            base.rank = {name: index for index, name in enumerate(base.combinational)}
        data = base.pin(register, "D")
        used = {connection["net"] for connection in self.connections}
        inside = set()
        nets = []
        heap = [(0, data)]
        queued = {data}
        while heap and len(nets) < REGION_LIMIT:
            priority, net = heapq.heappop(heap)
            loads = base.loads.get(net, ())
            if net != data and (net in used or not all(instance in inside for instance, pin in loads)):
                continue
            if net == data and (loads != [(register, "D")] or net in used):
                nets.append(net)
                break
            nets.append(net)
            source = base.driver.get(net)
            if source is None or source[0] not in base.combinational_members:
                continue
            inside.add(source[0])
            master, connections = base.netlist.instances[source[0]]
            cell = self.library[master]
            for pin, bits in connections.items():
                if pin in cell.evaluators or not bits or bits[0] in queued:
                    continue
                driver = base.driver.get(bits[0])
                rank = base.rank.get(driver[0], -1) if driver else -1
                queued.add(bits[0])
                heapq.heappush(heap, (-rank, bits[0]))
        reach = {}
        for net in nets:
            cells = set()
            pending = [net]
            while pending:
                current = pending.pop()
                for instance, pin in base.loads.get(current, ()):
                    if instance in inside and instance not in cells:
                        cells.add(instance)
                        master, connections = base.netlist.instances[instance]
                        for out_pin in self.library[master].evaluators:
                            if connections.get(out_pin):
                                pending.append(connections[out_pin][0])
            reach[net] = sorted(cells, key=base.rank.get)
        return nets, inside, reach

    def rewrite_data(self, register, new_net2, enable, unit, reason, needs_new):
        # One net of the fan-out-free cone takes a new function: a revised or base net of either polarity, or
        # an AND or OR of two. Where the register is enabled, each pattern asks that net for 1, for 0 or for
        # either, and the cheapest candidate that fits every pattern wins.
        old_net = self.base.pin(register, "D")
        new = self.values2[new_net2]
        nets, inside, reach = self.region(register)
        revised_nets = self.cone_nets(new_net2)
        pool = []
        for net in revised_nets:
            cost = self.trial(lambda: self.realize(net, unit, reason))
            if cost is None:
                continue
            value = self.values2[net]
            pool.append((value, cost, "revised", net, False, net in self.tainted))
            pool.append((value ^ MASK, cost + 1, "revised", net, True, net in self.tainted))
        base_nets = set(nets)
        for instance in inside:
            master, connections = self.base.netlist.instances[instance]
            for pin, bits in connections.items():
                if bits and pin not in self.library[master].evaluators:
                    base_nets.add(bits[0])
        choices = []
        for point in nets:
            changed = set()
            for instance in reach[point]:
                master, connections = self.base.netlist.instances[instance]
                for out_pin in self.library[master].evaluators:
                    if connections.get(out_pin):
                        changed.add(connections[out_pin][0])
            entries = list(pool)
            for net in sorted(base_nets):
                if net in changed or net in self.stale or net not in self.values1:
                    continue
                entries.append((self.values1[net], 0, "base", net, False, False))
                entries.append((self.values1[net] ^ MASK, 1, "base", net, True, False))
            overlay = collections.ChainMap({point: 0}, self.values1)
            self.base.evaluate(reach[point], overlay, MASK)
            low = overlay[old_net]
            overlay = collections.ChainMap({point: MASK}, self.values1)
            self.base.evaluate(reach[point], overlay, MASK)
            high = overlay[old_net]
            if (low ^ new) & (high ^ new) & enable:
                continue
            must_one = enable & ~(high ^ new) & (low ^ new)
            must_zero = enable & ~(low ^ new) & (high ^ new)
            loads = 1 if point == old_net else len(self.base.loads[point])
            for entry in entries:
                value = entry[0]
                if value & must_zero or ~value & must_one & MASK:
                    continue
                if needs_new and not entry[5]:
                    continue
                choices.append((entry[1], loads, point, "single", entry, None))
            covering = [entry for entry in entries if not (~entry[0] & must_one & MASK)]
            for first_index, first in enumerate(covering):
                for second in covering[first_index + 1:]:
                    if needs_new and not (first[5] or second[5]):
                        continue
                    if first[0] & second[0] & must_zero:
                        continue
                    choices.append((first[1] + second[1] + 1, loads, point, "and", first, second))
            clear = [entry for entry in entries if not (entry[0] & must_zero)]
            for first_index, first in enumerate(clear):
                for second in clear[first_index + 1:]:
                    if needs_new and not (first[5] or second[5]):
                        continue
                    if ~(first[0] | second[0]) & must_one & MASK:
                        continue
                    choices.append((first[1] + second[1] + 1, loads, point, "or", first, second))
        if not choices:
            raise ValueError("no rewrite found for %s" % register)
        cost, loads, point, kind, first, second = min(choices, key=lambda choice: choice[:2])
        terms = [self.term(entry, unit, reason) for entry in (first, second) if entry is not None]
        if kind == "single":
            result = terms[0]
        else:
            result = self.gate(ECO_AND2 if kind == "and" else ECO_OR2, unit, reason, {"A": terms[0], "B": terms[1]})
        targets = [(register, "D")] if point == old_net else list(self.base.loads[point])
        for instance, pin in targets:
            self.connect(instance, pin, result)
            self.rewired_units[(instance, pin)] = (unit, register_name(register))

        # The nets behind the rewired net change value, so no later cone may take them for a match
        for instance in reach[point]:
            master, connections = self.base.netlist.instances[instance]
            for out_pin in self.library[master].evaluators:
                if connections.get(out_pin):
                    self.stale.add(connections[out_pin][0])
        where = "its data pin" if point == old_net else "net %s of its own cone" % point
        return "%s takes %s (%d new cells)" % (where, describe(kind, first, second), len(self.cells) - self.before)

    def term(self, entry, unit, reason):
        value, cost, side, net, inverted, new = entry
        result = self.realize(net, unit, reason) if side == "revised" else net
        if inverted:
            result = self.gate(ECO_INV, unit, reason, {"A": result})
        return result

    def enable_net(self, gates, unit, reason):
        terms = []
        for gate in gates:
            enable = self.revised.pin(gate, "ENA")
            scan = self.revised.pin(gate, "SE")
            if scan and self.values2.get(scan, 0) != 0:
                raise ValueError("test enable of %s is not low" % gate)
            terms.append(self.realize(enable, unit, reason))
        result = terms[0]
        for term in terms[1:]:
            result = self.gate(ECO_AND2, unit, reason, {"A": result, "B": term})
        return result

    def fresh_net(self, value):
        ones = bin(value).count("1")
        if min(ones, WIDTH - ones) < RARE_ONES:
            return None
        return self.fresh.get(value)

    # HOLD MULTIPLEXER
    def hold(self, enable, data, qn, state_value, unit, reason):
        if enable not in self.inverted_enables:
            self.inverted_enables[enable] = self.gate(ECO_INV, unit, reason, {"A": enable})
        state = self.fresh_net(state_value)
        if state is None:
            state = self.gate(ECO_INV, unit, reason, {"A": qn})
            self.fresh[state_value] = state
        name = self.new_cell(unit, ECO_AO22, reason)
        result = self.new_net(name + "_y")
        for pin, net in (("A1", enable), ("A2", data), ("B1", self.inverted_enables[enable]), ("B2", state)):
            self.connect(name, pin, net)
        self.connect(name, "Y", result)
        return result


def describe(kind, first, second):
    def name(entry):
        text = "%s net %s" % (entry[2], entry[3])
        return "NOT " + text if entry[4] else text
    if kind == "single":
        return name(first)
    return "%s %s %s" % (name(first), kind.upper(), name(second))


def scan_twin(master):
    match = re.fullmatch(r"DFFHQNx(\d+)_ASAP7_75t_(\w+)", master)
    if not match:
        raise ValueError("no scan twin for %s" % master)
    return "SDFHx%s_ASAP7_75t_%s" % match.groups()


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return length


def tainted_nets(design, start_nets):
    tainted = set(start_nets)
    pending = list(start_nets)
    while pending:
        net = pending.pop()
        for instance, pin in design.loads.get(net, ()):
            if instance not in design.combinational_members:
                continue
            master, connections = design.netlist.instances[instance]
            cell = design.library[master]
            for out_pin in cell.evaluators:
                output = connections.get(out_pin)
                if output and output[0] not in tainted:
                    tainted.add(output[0])
                    pending.append(output[0])
    return tainted


def cell_kind(master):
    match = re.match(r"([A-Za-z0-9]+?)(x\d+|xp\d+)", master)
    return match.group(1) if match else master


def run(args):
    started = time.time()
    library = read_liberty(args.liberty)
    log("liberty: %d cells (%.1f s)" % (len(library), time.time() - started))
    base = Design(read_verilog(args.base), library, "base")
    revised = Design(read_verilog(args.revised), library, "revised")
    log("netlists: base %d cells, revised %d cells (%.1f s)"
        % (len(base.netlist.instances), len(revised.netlist.instances), time.time() - started))

    # SIMULATION
    keys = set(base.source_keys()) | set(revised.source_keys())
    sources = random_sources(keys, args.seed)
    values1 = base.simulate(sources)
    values2 = revised.simulate(sources)
    view1 = base.register_view(values1)
    view2 = revised.register_view(values2)
    log("simulated %d patterns (%.1f s)" % (WIDTH, time.time() - started))

    # COMPARE POINTS
    problems = []
    for net in revised.outputs:
        if net not in values1:
            problems.append("output %s is missing in the base netlist" % net)
        elif values1[net] != values2.get(net):
            problems.append("output %s changes function, which this step does not rewire" % net)
    clock1 = base.clock_nets()
    for name, connections in revised.macros.items():
        if name not in base.macros:
            problems.append("macro %s is new" % name)
            continue
        cell = library[revised.netlist.instances[name][0]]
        for pin, bits in connections.items():
            for bit_pin, net in pin_bits(pin, bits):
                if pin_direction(cell, bit_pin) != "input":
                    continue
                old = dict(pin_bits(pin, base.netlist.instances[name][1].get(pin, [])))
                if old.get(bit_pin) in clock1:
                    continue
                if values1.get(old.get(bit_pin)) != values2.get(net):
                    problems.append("macro pin %s/%s changes function" % (name, bit_pin))
    new_registers = sorted(set(view2) - set(view1))
    lost_registers = sorted(set(view1) - set(view2))
    for name in lost_registers:
        log("note: base register %s has no twin in the revised netlist" % name)
    new_outputs = [view2[name]["qn"] for name in new_registers]
    tainted = tainted_nets(revised, new_outputs)
    changed = []
    reaching = set()
    for name in sorted(set(view1) & set(view2)):
        first, second = view1[name], view2[name]
        if first["domain"] != second["domain"]:
            problems.append("register %s changes clock" % name)
            continue
        state = sources["reg:" + name]
        next1 = (first["enable"] & first["data_value"]) | (~first["enable"] & MASK & state)
        next2 = (second["enable"] & second["data_value"]) | (~second["enable"] & MASK & state)
        reaches = second["data"] in tainted or any(revised.pin(gate, "ENA") in tainted for gate in second["gates"])
        if reaches:
            reaching.add(name)
        if next1 != next2 or reaches:
            changed.append(name)
    if problems:
        for problem in problems:
            log("error: " + problem)
        raise SystemExit(1)
    log("registers: %d new, %d changed" % (len(new_registers), len(changed)))

    eco = Eco(base, revised, library, values1, values2, tainted)
    records = {}

    # NEW FLOPS
    by_enable = collections.defaultdict(list)
    for name, entry in view1.items():
        by_enable[(entry["domain"], entry["enable"])].append(name)
    for name in new_registers:
        unit = unit_of(name)
        master = scan_twin(revised.netlist.instances[name][0])
        eco.new_cell(unit, master, "new register %s" % register_name(name), name=name)
        eco.counters[unit] += 1
        qn = eco.new_net("eco_%s_%d_qn" % (unit, eco.counters[unit]))
        eco.new_flop_qn[name] = qn
        eco.connect(name, "QN", qn)
        eco.scan.append({"inst": name, "domain": view2[name]["domain"]})
    groups = collections.defaultdict(list)
    branch_load = {}
    for name in new_registers:
        entry = view2[name]
        reason = "next state of %s" % register_name(name)
        unit = unit_of(name)
        if entry["enable"] == MASK:
            data = eco.realize(entry["data"], unit, reason)
            eco.connect(name, "D", data)
            eco.clocks.append({"inst": name, "pin": "CLK", "domain": entry["domain"], "branch": None})
            records[name] = "new, ungated"
            continue
        peers = by_enable.get((entry["domain"], entry["enable"]))
        if peers:
            # Synthesis splits a wide enable over several gates of a few registers each, so the new flops are
            # spread over those gates, the least loaded first, to keep each gated net's slew where it was
            leaves = collections.defaultdict(list)
            for peer in peers:
                leaves[base.netlist.instances[peer][1]["CLK"][0]].append(peer)
            for leaf in leaves:
                branch_load.setdefault(leaf, len(leaves[leaf]))
            leaf = min(leaves, key=lambda net: (branch_load[net],
                                                -max(common_prefix(peer, name) for peer in leaves[net]), net))
            branch_load[leaf] += 1
            branch = max(leaves[leaf], key=lambda peer: (common_prefix(peer, name), peer))
            data = eco.realize(entry["data"], unit, reason)
            eco.connect(name, "D", data)
            eco.clocks.append({"inst": name, "pin": "CLK", "domain": entry["domain"], "branch": branch})
            records[name] = "new, on the clock gate branch of %s" % branch
            continue
        groups[(entry["domain"], entry["enable"])].append(name)
    for (domain, enable), members in groups.items():
        unit = unit_of(members[0])
        if len(members) <= args.hold_limit:
            for name in members:
                entry = view2[name]
                reason = "hold multiplexer of %s" % register_name(name)
                enable_net = eco.enable_net(entry["gates"], unit, reason)
                data = eco.realize(entry["data"], unit, "next state of %s" % register_name(name))
                state = values2[entry["qn"]] ^ MASK
                eco.connect(name, "D", eco.hold(enable_net, data, eco.new_flop_qn[name], state, unit, reason))
                eco.clocks.append({"inst": name, "pin": "CLK", "domain": domain, "branch": None})
                records[name] = "new, ungated with a hold multiplexer (%d flops share its enable)" % len(members)
            continue
        reason = "clock gate of %s" % ", ".join(register_name(name) for name in members[:2])
        enable_net = eco.enable_net(view2[members[0]]["gates"], unit, reason)
        gate = eco.new_cell(unit, ECO_ICG, reason)
        clock = eco.new_net(gate + "_gclk")
        eco.connect(gate, "ENA", enable_net)
        eco.connect(gate, "SE", "scan_en")
        eco.connect(gate, "GCLK", clock)
        eco.clocks.append({"inst": gate, "pin": "CLK", "domain": domain, "branch": None})
        for name in members:
            entry = view2[name]
            eco.connect(name, "D", eco.realize(entry["data"], unit, "next state of %s" % register_name(name)))
            eco.connect(name, "CLK", clock)
            records[name] = "new, behind the new clock gate %s" % gate

    # CHANGED REGISTERS
    for name in changed:
        first, second = view1[name], view2[name]
        unit = unit_of(name)
        reason = "next state of %s" % register_name(name)
        eco.before = len(eco.cells)
        if first["enable"] == second["enable"]:
            how = eco.rewrite_data(name, second["data"], first["enable"], unit, reason, name in reaching)
            records[name] = "changed: " + how
            continue
        elif (second["enable"] & ~first["enable"] & MASK) == 0:
            enable_net = eco.enable_net(second["gates"], unit, reason)
            state = values1[first["qn"]] ^ MASK
            data = eco.hold(enable_net, eco.realize(second["data"], unit, reason), first["qn"], state, unit, reason)
            how = "hold multiplexer on its own clock branch"
        else:
            raise SystemExit("error: %s gains clock enables that its clock gate lacks" % name)
        eco.connect(name, "D", data)
        records[name] = "changed: " + how

    removed = find_removed(base, eco)
    isolate_loads(base, eco, args.isolate_loads)
    check_change(base, eco, removed)
    write_outputs(args, base, eco, removed, records, new_registers, changed, lost_registers, started)


def find_removed(base, eco):
    loads = {net: len(entries) for net, entries in base.loads.items()}
    output_bits = set(base.outputs)
    existing = base.netlist.instances
    pending = []
    for connection in eco.connections:
        instance, pin, net = connection["inst"], connection["pin"], connection["net"]
        if instance in existing:
            old = base.pin(instance, pin)
            if old is not None:
                loads[old] -= 1
                pending.append((old, eco.rewired_units.get((instance, pin), (unit_of(instance), instance))))
        cell = eco.library[master_of(base, eco, instance)]
        if pin_direction(cell, pin) == "input":
            loads[net] = loads.get(net, 0) + 1
    removed = {}
    while pending:
        net, (unit, register) = pending.pop()
        if loads.get(net, 0) > 0 or net in output_bits:
            continue
        source = base.driver.get(net)
        if source is None:
            continue
        instance = source[0]
        if instance in removed or not (instance in base.combinational_members or instance in base.ties):
            continue
        master, connections = existing[instance]
        cell = eco.library[master]
        outputs = [bits[0] for pin, bits in connections.items() if pin in cell.functions]
        if any(loads.get(output, 0) > 0 or output in output_bits for output in outputs):
            continue
        removed[instance] = (unit, "left without a load by the rewrite of %s" % register)
        for pin, bits in connections.items():
            if bits and bits[0] not in outputs:
                loads[bits[0]] -= 1
                pending.append((bits[0], (unit, register)))
    return removed


# A net of release 1.1 that the change loads with several new inputs keeps its own timing only if those
# inputs sit behind one buffer: the closing repair may not size release 1.1's cells, and a flop that gained
# eleven loads on a path of release 1.1 missed setup by 53 ps
def isolate_loads(base, eco, least):
    new_cells = {cell["name"] for cell in eco.cells}
    new_nets = {entry["name"] for entry in eco.nets}
    loads = collections.defaultdict(list)
    for connection in eco.connections:
        net = connection["net"]
        if connection["inst"] not in new_cells or net in new_nets or net in (CONST0, CONST1):
            continue
        cell = eco.library[eco.masters[connection["inst"]]]
        if pin_direction(cell, connection["pin"]) == "input":
            loads[net].append(connection)
    for net in sorted(loads):
        if len(loads[net]) < least or net not in base.driver:
            continue
        unit = unit_of(loads[net][0]["inst"])
        buffer = eco.new_cell(unit, ECO_BUF, "keeps %d new loads off %s of release 1.1" % (len(loads[net]), net))
        isolated = eco.new_net(buffer + "_y")
        eco.connect(buffer, "A", net)
        eco.connect(buffer, "Y", isolated)
        for connection in loads[net]:
            connection["net"] = isolated


def check_change(base, eco, removed):
    problems = []
    drivers = collections.Counter()
    pins = collections.defaultdict(set)
    for connection in eco.connections:
        instance, pin, net = connection["inst"], connection["pin"], connection["net"]
        pins[instance].add(pin)
        cell = eco.library[master_of(base, eco, instance)]
        if pin_direction(cell, pin) == "output":
            drivers[net] += 1
    new_nets = {entry["name"] for entry in eco.nets}
    removed_outputs = set()
    for name in removed:
        master, connections = base.netlist.instances[name]
        for pin, bits in connections.items():
            if pin in eco.library[master].functions:
                removed_outputs.add(bits[0])
    for net in new_nets:
        if drivers[net] != 1:
            problems.append("new net %s has %d drivers" % (net, drivers[net]))
        if net in base.driver or net in base.loads:
            problems.append("new net %s exists in the base netlist" % net)
    for connection in eco.connections:
        net = connection["net"]
        if net in (CONST0, CONST1) or net in new_nets:
            continue
        if net not in base.driver and net not in base.inputs:
            problems.append("%s/%s reads %s, which has no driver" % (connection["inst"], connection["pin"], net))
        if net in removed_outputs:
            problems.append("%s/%s reads %s of a removed cell" % (connection["inst"], connection["pin"], net))
    clocked = {entry["inst"] for entry in eco.clocks}
    scanned = {entry["inst"] for entry in eco.scan}
    for cell in eco.cells:
        library_cell = eco.library[cell["master"]]
        for pin, direction in library_cell.directions.items():
            if direction not in ("input", "output") or pin in pins[cell["name"]]:
                continue
            if pin == "CLK" and cell["name"] in clocked or pin in ("SE", "SI") and cell["name"] in scanned:
                continue
            problems.append("pin %s of new cell %s is open" % (pin, cell["name"]))
    if problems:
        for problem in problems[:50]:
            log("error: " + problem)
        raise SystemExit("error: the change is inconsistent (%d problems)" % len(problems))


def master_of(base, eco, instance):
    if instance in base.netlist.instances:
        return base.netlist.instances[instance][0]
    return eco.masters[instance]


def write_outputs(args, base, eco, removed, records, new_registers, changed, lost_registers, started):
    kept = {cell["name"] for cell in eco.cells}
    removed_list = [{"name": name, "reason": reason} for name, (unit, reason) in sorted(removed.items())]
    change = {
        "generated_by": "scripts/eco_netlist.py",
        "cells": eco.cells,
        "removed": removed_list,
        "nets": eco.nets,
        "connections": eco.connections,
        "clocks": eco.clocks,
        "scan": eco.scan,
    }
    with open(args.out, "w") as out:
        json.dump(change, out, indent=1)
        out.write("\n")

    # LISTING
    lines = ["Cells of the netlist change, generated by scripts/eco_netlist.py", ""]
    rows = [("added", cell["name"], cell["master"], cell["unit"], cell["reason"]) for cell in eco.cells]
    for name, (unit, reason) in sorted(removed.items()):
        rows.append(("removed", name, base.netlist.instances[name][0], unit, reason))
    widths = [max(len(row[index]) for row in rows + [("change", "name", "master", "unit", "reason")])
              for index in range(4)]
    header = ("change", "name", "master", "unit", "reason")
    for row in [header] + rows:
        lines.append("  ".join(field.ljust(widths[index]) if index < 4 else field for index, field in enumerate(row)))
    lines.append("")
    lines.append("Counts by kind")
    counts = collections.Counter()
    for cell in eco.cells:
        counts[("added", cell_kind(cell["master"]))] += 1
    for name in removed:
        counts[("removed", cell_kind(base.netlist.instances[name][0]))] += 1
    for (change_kind, kind), count in sorted(counts.items()):
        lines.append("  %-8s %-10s %5d" % (change_kind, kind, count))
    flops = sum(1 for cell in eco.cells if eco.library[cell["master"]].sequential in ("ff", "latch"))
    gates = sum(1 for cell in eco.cells if eco.library[cell["master"]].sequential == "icg")
    lines.append("  %-8s %-10s %5d" % ("added", "flops", flops))
    lines.append("  %-8s %-10s %5d" % ("added", "gating", gates))
    lines.append("  %-8s %-10s %5d" % ("added", "logic", len(eco.cells) - flops - gates))
    lines.append("  %-8s %-10s %5d" % ("added", "all", len(eco.cells)))
    lines.append("  %-8s %-10s %5d" % ("removed", "all", len(removed)))
    lines.append("")
    lines.append("Registers")
    for name in new_registers + changed:
        lines.append("  %s: %s" % (name, records[name]))
    for name in lost_registers:
        lines.append("  %s: in the base netlist only, left in place" % name)
    with open(args.listing, "w") as out:
        out.write("\n".join(lines) + "\n")
    log("matches: %d proved over their whole support, %d by signature alone" % (eco.proved[True], eco.proved[None]))
    for revised_net, base_net in eco.unproved:
        log("  by signature: revised %s = base %s" % (revised_net, base_net))
    log("change: %d cells added (%d flops), %d removed, %d connections (%.1f s)"
        % (len(eco.cells), len(new_registers), len(removed), len(eco.connections), time.time() - started))

    if args.eco_netlist:
        write_eco_netlist(args, base, eco, removed)


def write_eco_netlist(args, base, eco, removed):
    # SE of the new flops on scan_en and SI on their own QN, for the proof with scan held off
    netlist = base.netlist
    ungated = {}
    for name, connections in base.flops.items():
        domain, gates = base.clock_path(connections["CLK"][0])
        if not gates:
            ungated.setdefault(domain, connections["CLK"][0])
    for cell in eco.cells:
        netlist.instances[cell["name"]] = [cell["master"], {}]
        netlist.order.append(cell["name"])
    for connection in eco.connections:
        netlist.instances[connection["inst"]][1][connection["pin"]] = [connection["net"]]
    for clock in eco.clocks:
        if clock["branch"]:
            net = netlist.instances[clock["branch"]][1]["CLK"][0]
        else:
            net = ungated[clock["domain"]]
        netlist.instances[clock["inst"]][1]["CLK"] = [net]
    for entry in eco.scan:
        connections = netlist.instances[entry["inst"]][1]
        connections["SE"] = ["scan_en"]
        connections["SI"] = [connections["QN"][0]]
    for name in removed:
        del netlist.instances[name]
    netlist.order = [name for name in netlist.order if name in netlist.instances]
    write_verilog(netlist, args.eco_netlist, "ECO netlist generated by scripts/eco_netlist.py")


def main():
    parser = argparse.ArgumentParser(description="Netlist difference that brings a routed netlist to a revised RTL")
    parser.add_argument("--base", required=True, help="routed netlist of the released layout")
    parser.add_argument("--revised", required=True, help="synthesized netlist of the revised RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="change file (JSON)")
    parser.add_argument("--listing", required=True, help="table of added and removed cells")
    parser.add_argument("--eco-netlist", help="base netlist with the change applied, for the proof")
    parser.add_argument("--hold-limit", type=int, default=32,
                        help="flops of one new enable kept on the ungated clock with hold multiplexers")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--isolate-loads", type=int, default=4,
                        help="new loads on a release 1.1 net from which they go behind a buffer of their own")
    args = parser.parse_args()
    try:
        run(args)
    except (ValueError, KeyError, OSError) as error:
        raise SystemExit("error: %s" % error)


if __name__ == "__main__":
    main()
