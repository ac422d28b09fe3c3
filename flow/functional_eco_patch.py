#!/usr/bin/env python3
"""Functional patch from a new synthesized netlist onto a routed database, in spare cells."""

import argparse
import glob
import gzip
import hashlib
import math
import os
import re
import subprocess
import sys
import zlib
from collections import defaultdict

import numpy as np

WORDS = 64
SPARE_MASTERS = {
    "NAND2xp5_ASAP7_75t_L", "NOR2xp67_ASAP7_75t_L", "INVx2_ASAP7_75t_L", "AOI21xp5_ASAP7_75t_L",
    "OAI21xp5_ASAP7_75t_L", "AO22x1_ASAP7_75t_L", "XOR2xp5_ASAP7_75t_L", "XNOR2xp5_ASAP7_75t_L",
    "BUFx2_ASAP7_75t_L",
}
SPARE_NAME = re.compile(r"^(spare_g\d+)_([a-z0-9]+)_(\d+)$")
SCAN_PINS = {"SE", "SI"}


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.next_state = None
        self.clear = None
        self.preset = None
        self.clocked_on = None
        self.opaque = False


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    attribute = re.compile(r'^\s*(function|next_state|clear|preset|clocked_on|direction)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as text:
            for line in text:
                stripped = line.lstrip()
                if stripped.startswith("cell ("):
                    name = stripped[6:stripped.index(")")].strip().strip('"')
                    cell = cells.setdefault(name, Cell(name))
                    pin = None
                    continue
                if cell is None:
                    continue
                if stripped.startswith("pin (") or stripped.startswith("pin("):
                    pin = stripped[stripped.index("(") + 1:stripped.index(")")].strip().strip('"')
                    continue
                if stripped.startswith("bus ("):
                    pin = None
                    continue
                if stripped.startswith("ff (") or stripped.startswith("ff("):
                    names = stripped[stripped.index("(") + 1:stripped.index(")")].split(",")
                    cell.state = [n.strip() for n in names]
                    pin = None
                    continue
                if stripped.startswith(("latch (", "statetable", "clock_gating_integrated_cell")):
                    cell.opaque = True
                    continue
                match = attribute.match(line)
                if not match:
                    continue
                key, value = match.group(1), match.group(2).strip()
                if key == "direction" and pin is not None:
                    cell.directions[pin] = value
                elif key == "function" and pin is not None:
                    cell.functions[pin] = value
                elif key in ("next_state", "clear", "preset", "clocked_on") and cell.state:
                    setattr(cell, key, value)
    return cells


# Liberty boolean expressions, compiled to numpy expressions over a name table

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read the Liberty function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError(f"unexpected '{token}' in '{text}'")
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
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", peek()))):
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
        raise ValueError(f"trailing text in '{text}'")
    return tree


def expression_python(tree, name):
    kind = tree[0]
    if kind == "var":
        return name(tree[1])
    if kind == "const":
        return "ONES" if tree[1] else "ZERO"
    if kind == "not":
        return f"(~{expression_python(tree[1], name)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({expression_python(tree[1], name)} {operator} {expression_python(tree[2], name)})"


def expression_verilog(tree, name):
    kind = tree[0]
    if kind == "var":
        return name(tree[1])
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return f"(~{expression_verilog(tree[1], name)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({expression_verilog(tree[1], name)} {operator} {expression_verilog(tree[2], name)})"


def expression_variables(tree, found):
    if tree[0] == "var":
        found.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            expression_variables(child, found)
    return found


class Function:
    """A compiled Liberty function of pin and state names."""

    cache = {}

    def __init__(self, text):
        self.text = text
        self.tree = parse_expression(text)
        self.inputs = sorted(expression_variables(self.tree, set()))
        code = expression_python(self.tree, lambda v: f"values[{v!r}]")
        self.evaluate = eval(f"lambda values, ZERO, ONES: {code}")

    @classmethod
    def of(cls, text):
        if text not in cls.cache:
            cls.cache[text] = cls(text)
        return cls.cache[text]


# Netlists, as written by flow/functional_eco_dump.tcl

class Netlist:
    def __init__(self, path):
        self.path = path
        self.masters = {}
        self.ports = {}
        self.instances = {}
        self.nets = {}
        master = None
        instance = None
        with open(path) as text:
            for line in text:
                fields = line.split()
                kind = fields[0]
                if kind == "pin":
                    instance["pins"][fields[1]] = None if fields[2] == "-" else fields[2]
                elif kind == "inst":
                    instance = {"name": fields[1], "master": fields[2], "x": float(fields[3]),
                                "y": float(fields[4]), "dont_touch": fields[5] == "1", "pins": {}}
                    self.instances[fields[1]] = instance
                elif kind == "master":
                    master = self.masters.setdefault(fields[1], {"type": fields[2], "pins": {}})
                elif kind == "mterm":
                    master["pins"][fields[1]] = fields[2]
                elif kind == "port":
                    self.ports[fields[1]] = (fields[2], None if fields[3] == "-" else fields[3])
                elif kind == "net":
                    self.nets[fields[1]] = {"type": fields[2], "wired": fields[3] == "1", "dont_touch": fields[4] == "1"}
        self.index()

    def index(self):
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (direction, net) in self.ports.items():
            if net is None:
                continue
            if direction == "INPUT":
                self.drivers[net] = ("port", name)
            else:
                self.loads[net].append(("port", name))
        for instance in self.instances.values():
            directions = self.masters[instance["master"]]["pins"]
            for pin, net in instance["pins"].items():
                if net is None:
                    continue
                if directions.get(pin) == "OUTPUT":
                    self.drivers[net] = (instance["name"], pin)
                else:
                    self.loads[net].append((instance["name"], pin))

    def edited(self, edits):
        """A copy with the given (instance, pin, net or -) edits made."""
        copy = Netlist.__new__(Netlist)
        copy.path = self.path + " (patched)"
        copy.masters = self.masters
        copy.ports = self.ports
        copy.nets = self.nets
        copy.instances = {name: dict(instance, pins=dict(instance["pins"])) for name, instance in self.instances.items()}
        for name, pin, net in edits:
            copy.instances[name]["pins"][pin] = None if net == "-" else net
        copy.index()
        return copy


def register_key(name):
    return name.replace("\\", "")


def random_words(key, seed, words=WORDS):
    generator = np.random.default_rng([zlib.crc32(key.encode()), seed])
    return generator.integers(0, 2**64, size=words, dtype=np.uint64)


ZERO = np.zeros(WORDS, dtype=np.uint64)
ONES = ~ZERO


class Model:
    """Combinational model of a netlist, cut at registers, inputs and macro outputs.

    A register is cut at the value that its D stored, whatever polarity its cell keeps
    internally, so that flops of either polarity compare. Scan pins are held in functional
    mode (SE at 0). Points are the next states, clears and presets of registers, the inputs of
    macros and clock gates, and the outputs."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.inputs = {}
        self.nodes = []
        self.points = {}
        nodes = []

        for name, (direction, net) in netlist.ports.items():
            if direction == "INPUT" and net is not None:
                self.inputs["port:" + name] = net
        for instance in netlist.instances.values():
            master = instance["master"]
            cell = cells.get(master)
            pins = instance["pins"]
            key = register_key(instance["name"])
            directions = netlist.masters[master]["pins"]
            if cell is None or cell.opaque:
                for pin, net in pins.items():
                    if net is None:
                        continue
                    if directions.get(pin) == "OUTPUT":
                        self.inputs[f"cut:{key}/{pin}"] = net
                    elif directions.get(pin) == "INPUT":
                        nodes.append((f"@in:{key}/{pin}", None, [net]))
                continue
            if cell.state:
                stored = "@reg:" + key
                self.inputs["reg:" + key] = stored
                inverted = self.state_inverted(cell)
                for pin, text in cell.functions.items():
                    if pins.get(pin) is not None:
                        nodes.append((pins[pin], self.register_output(cell, text, inverted), [stored]))
                data = sorted({pin for text in (cell.next_state, cell.clear, cell.preset) if text
                               for pin in Function.of(text).inputs})
                nets = [None if pin in SCAN_PINS else pins.get(pin) for pin in data]
                nodes.append(("@reg_next:" + key, self.pin_function(cell.next_state, data, inverted), nets))
                for label in ("clear", "preset"):
                    text = getattr(cell, label)
                    if text:
                        nodes.append((f"@{label}:{key}", self.pin_function(text, data, False), nets))
                continue
            if cell.functions:
                for pin, text in cell.functions.items():
                    if pins.get(pin) is None:
                        continue
                    function = Function.of(text)
                    nodes.append((pins[pin], self.pin_function(text, function.inputs, False),
                                  [pins.get(p) for p in function.inputs]))
        for name, (direction, net) in netlist.ports.items():
            if direction == "OUTPUT":
                nodes.append(("@out:" + name, None, [net]))

        # Topological order
        driven = {node[0]: node for node in nodes}
        known = set(self.inputs.values())
        order = []
        state = {}
        for node in nodes:
            stack = [(node, 0)]
            while stack:
                current, index = stack.pop()
                out = current[0]
                if state.get(out) == 2:
                    continue
                if index == 0:
                    if state.get(out) == 1:
                        raise SystemExit(f"{netlist.path}: a combinational loop through {out}")
                    state[out] = 1
                inputs = current[2]
                while index < len(inputs):
                    net = inputs[index]
                    index += 1
                    if net is not None and net not in known and state.get(net) != 2 and net in driven:
                        if state.get(net) == 1:
                            raise SystemExit(f"{netlist.path}: a combinational loop through {net}")
                        stack.append((current, index))
                        stack.append((driven[net], 0))
                        break
                else:
                    state[out] = 2
                    order.append(current)
        self.nodes = order
        for out, _, _ in order:
            if out.startswith("@") and not out.startswith("@reg:"):
                label, key = out[1:].split(":", 1)
                label = {"reg_next": "next"}.get(label, label)
                self.points[f"{label}:{key}"] = out

    @staticmethod
    def state_inverted(cell):
        pins = defaultdict(lambda: ZERO)
        pins["D"] = ONES
        return not Function.of(cell.next_state).evaluate(pins, ZERO, ONES)[0]

    @staticmethod
    def register_output(cell, text, inverted):
        function = Function.of(text)
        first, second = cell.state

        def evaluate(values, zero):
            value = ~values[0] if inverted else values[0]
            return function.evaluate({first: value, second: ~value}, zero, ~zero)
        return evaluate

    @staticmethod
    def pin_function(text, pins, inverted):
        function = Function.of(text)

        def evaluate(values, zero):
            result = function.evaluate(dict(zip(pins, values)), zero, ~zero)
            return ~result if inverted else result
        return evaluate

    def simulate(self, patterns):
        """Values of every net for the given input patterns (key to words; others read 0)."""
        zero = np.zeros_like(next(iter(patterns.values())))
        values = {}
        for key, net in self.inputs.items():
            values[net] = patterns.get(key, zero)
        for out, evaluate, inputs in self.nodes:
            operands = [values.get(net, zero) if net is not None else zero for net in inputs]
            values[out] = operands[0] if evaluate is None else evaluate(operands, zero)
        return values

    def write_blif(self, path, names, points, inputs):
        """The model as BLIF over the given inputs and points, each named by names()."""
        local = {}

        def net_name(net):
            if net is None:
                return "const0"
            if net not in local:
                local[net] = f"n{len(local)}"
            return local[net]

        with open(path, "w") as out:
            out.write(".model cut\n")
            for key, net in self.inputs.items():
                local[net] = names(key)
            out.write(".inputs " + " ".join(names(key) for key in inputs) + "\n")
            out.write(".outputs " + " ".join(names(key) for key in points) + "\n")
            out.write(".names const0\n")
            for output, evaluate, inputs in self.nodes:
                operands = [net_name(net) for net in inputs]
                if evaluate is None:
                    out.write(f".names {operands[0]} {net_name(output)}\n1 1\n")
                    continue
                width = len(inputs)
                rows = 1 << width
                columns = []
                for bit in range(width):
                    column = np.array([(row >> bit) & 1 for row in range(rows)], dtype=bool)
                    columns.append(np.packbits(column, bitorder="little").view(np.uint8))
                words = [np.frombuffer(np.pad(c, (0, (-len(c)) % 8)).tobytes(), dtype=np.uint64) for c in columns]
                if not words:
                    value = evaluate([], np.zeros(1, dtype=np.uint64))
                    table = [int(value[0] & np.uint64(1))]
                else:
                    value = evaluate(words, np.zeros_like(words[0]))
                    bits = np.unpackbits(value.view(np.uint8), bitorder="little")
                    table = bits[:rows]
                out.write(f".names {' '.join(operands)} {net_name(output)}\n")
                for row in range(rows):
                    if table[row]:
                        pattern = "".join(str((row >> bit) & 1) for bit in range(width))
                        out.write(f"{pattern} 1\n" if width else "1\n")
            for key in points:
                out.write(f".names {net_name(self.points_net(key))} {names(key)}\n1 1\n")
            out.write(".end\n")

    def points_net(self, key):
        return self.points[key]

    def support(self, key):
        """Input keys in the fan-in of a point."""
        driven = getattr(self, "_driven", None)
        if driven is None:
            driven = self._driven = {node[0]: node for node in self.nodes}
            self._input_of = {net: key for key, net in self.inputs.items()}
        found = set()
        seen = set()
        stack = [self.points[key]]
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in self._input_of:
                found.add(self._input_of[net])
            elif net in driven:
                stack.extend(driven[net][2])
        return found


def random_patterns(keys, seed, words):
    return {key: random_words(key, seed, words) for key in keys}


def key_name(key):
    return "k" + hashlib.sha1(key.encode()).hexdigest()[:16]


def formal_differences(work, tag, gold, gate, inputs, rounds=30):
    """Points at which two models differ, each with a counterexample on its support.

    ABC's cec proves the remaining points equal or names a failing one; that one is set
    aside and the check runs again."""
    points = sorted(set(gold.points) & set(gate.points))
    differences = {}

    # Random simulation first, which finds most differences at once
    patterns = random_patterns(inputs, 7, WORDS)
    gold_values = gold.simulate(patterns)
    gate_values = gate.simulate(patterns)
    for key in points:
        delta = gold_values[gold.points[key]] ^ gate_values[gate.points[key]]
        if delta.any():
            word = int(np.flatnonzero(delta)[0])
            bit = (int(delta[word]) & -int(delta[word])).bit_length() - 1
            support = gold.support(key) | gate.support(key)
            differences[key] = {name: int(patterns[name][word] >> np.uint64(bit)) & 1 for name in support}
    points = [key for key in points if key not in differences]

    for attempt in range(rounds):
        gold_path = os.path.join(work, f"{tag}_gold.blif")
        gate_path = os.path.join(work, f"{tag}_gate.blif")
        gold.write_blif(gold_path, key_name, points, inputs)
        gate.write_blif(gate_path, key_name, points, inputs)
        log = os.path.join(work, f"{tag}_cec.log")
        with open(log, "w") as out:
            subprocess.run(["yosys-abc", "-c", f"cec -T 1200 -n {gold_path} {gate_path}"], stdout=out,
                           stderr=subprocess.STDOUT, check=False)
        text = open(log).read()
        if "Networks are equivalent" in text:
            return differences
        failed = re.search(r"Verification failed for at least \d+ outputs?:\s*(.*)", text)
        pattern = re.search(r"Input pattern:\s*(.*)", text)
        if "NOT EQUIVALENT" not in text or not failed:
            raise SystemExit(f"{tag}: cec gave no verdict, see {log}")
        cex = {}
        if pattern:
            for name, value in re.findall(r"pi(\d+)=(\d)", pattern.group(1)):
                cex[inputs[int(name)]] = int(value)
        gone = set()
        for name in re.findall(r"po(\d+)", failed.group(1)):
            key = points[int(name)]
            differences[key] = cex
            gone.add(key)
        if not gone:
            raise SystemExit(f"{tag}: cec named no failing output, see {log}")
        points = [key for key in points if key not in gone]
    raise SystemExit(f"{tag}: more than {rounds} rounds of differences; is this the right netlist?")


def pattern_set(inputs, cexes, seed):
    """Random words, then words around each counterexample with a few of its inputs flipped."""
    per_cex = 24
    total = WORDS + per_cex * len(cexes)
    patterns = {key: random_words(key, seed, total) for key in inputs}
    generator = np.random.default_rng(seed)
    for index, cex in enumerate(cexes):
        for word in range(per_cex):
            column = WORDS + index * per_cex + word
            depth = 1 + word % 8
            for key, bit in cex.items():
                flips = np.uint64(2**64 - 1)
                for _ in range(depth):
                    flips &= generator.integers(0, 2**64, dtype=np.uint64)
                base = np.uint64(2**64 - 1) if bit else np.uint64(0)
                patterns[key][column] = base ^ flips
    return patterns


def signature(value):
    return value.tobytes()


# Patch

def location_of(netlist, net):
    driver = netlist.drivers.get(net)
    if driver is None or driver[0] == "port":
        return None
    instance = netlist.instances[driver[0]]
    return instance["x"], instance["y"]


def build_patch(cells, new_netlist, new_values, layout_netlist, layout_values, changed):
    """New logic for each changed register, as a Verilog module over nets of the layout."""
    table = defaultdict(list)
    for net, value in layout_values.items():
        if net.startswith("@") or net.startswith("spare_g") or net not in layout_netlist.drivers:
            continue
        if layout_netlist.nets.get(net, {}).get("type") in ("CLOCK", "POWER", "GROUND"):
            continue
        if not value.any() or not (~value).any():
            continue
        table[signature(value)].append(net)
    layout_by_key = {register_key(name): name for name in layout_netlist.instances}
    new_by_key = {register_key(name): name for name in new_netlist.instances}
    zero = np.zeros_like(next(iter(new_values.values())))

    inputs = {}
    assigns = []
    outputs = []
    for point in changed:
        kind, key = point.split(":", 1)
        if kind != "next":
            raise SystemExit(f"changed point {point}: only register next states are patched")
        target = layout_netlist.instances[layout_by_key[key]]
        root = new_netlist.instances[new_by_key[key]]["pins"].get("D")
        old = target["pins"].get("D")
        if root is None or old is None:
            raise SystemExit(f"{point}: the register has no D net")
        origin = (target["x"], target["y"])

        def reuse(net):
            value = new_values.get(net)
            if value is None:
                return None
            if np.array_equal(value, zero) or np.array_equal(value, ~zero):
                return ("const", int(value[0] & np.uint64(1)))
            best = None
            for inverted, lookup in ((False, value), (True, ~value)):
                for candidate in table.get(signature(lookup), ()):
                    if candidate == old:
                        continue
                    place = location_of(layout_netlist, candidate)
                    distance = math.dist(origin, place) if place else 1e6
                    rank = (inverted, distance)
                    if best is None or rank < best[0]:
                        best = (rank, candidate, inverted)
            return None if best is None else ("net", best[1], best[2])

        names = {}
        order = []

        def visit(net):
            if net in names:
                return names[net]
            found = reuse(net)
            if found and found[0] == "const":
                names[net] = "1'b1" if found[1] else "1'b0"
                return names[net]
            if found:
                _, layout_net, inverted = found
                port = inputs.setdefault(layout_net, f"in{len(inputs)}")
                names[net] = f"(~{port})" if inverted else port
                return names[net]
            driver = new_netlist.drivers.get(net)
            if driver is None or driver[0] == "port":
                raise SystemExit(f"{point}: net {net} of the new netlist has no equivalent in the layout and no gate")
            instance = new_netlist.instances[driver[0]]
            cell = cells.get(instance["master"])
            if cell is None or cell.state or cell.opaque:
                raise SystemExit(f"{point}: net {net} needs a new {instance['master']} ({driver[0]}); "
                                 "a register or macro cannot be made from spare gates")
            function = Function.of(cell.functions[driver[1]])
            operands = {pin: visit(instance["pins"].get(pin)) for pin in function.inputs}
            wire = f"w{len(assigns) + len(order)}"
            names[net] = wire
            order.append((wire, expression_verilog(function.tree, lambda pin: operands[pin]), instance["name"]))
            return wire

        top = visit(root)
        outputs.append((point, layout_by_key[key], "D", top))
        assigns.extend(order)

    lines = ["module eco_patch ("]
    ports = [f"  input {port}" for port in sorted(inputs.values(), key=lambda p: int(p[2:]))]
    ports += [f"  output out{index}" for index in range(len(outputs))]
    lines.append(",\n".join(ports))
    lines.append(");")
    for wire, _, copied in assigns:
        lines.append(f"  wire {wire};  // {copied}")
    for wire, text, _ in assigns:
        lines.append(f"  assign {wire} = {text};")
    for index, (_, _, _, top) in enumerate(outputs):
        lines.append(f"  assign out{index} = {top};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", inputs, outputs, len(assigns), table


def spare_liberty(platform, path):
    """A run-time Liberty with only the spare masters, for ABC."""
    sources = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*"))
    header = None
    templates = []
    bodies = []
    for source in sources:
        text = open_text(source).read()
        first = text.find("\n  cell (")
        if first < 0:
            continue
        if header is None:
            header = text[:first]
        else:
            for match in re.finditer(r"\n  lu_table_template \((\w+)\) \{.*?\n  \}", text[:first], re.S):
                if f"lu_table_template ({match.group(1)})" not in header and match.group(0) not in templates:
                    templates.append(match.group(0))
        for match in re.finditer(r"\n  cell \((\w+)\) \{", text):
            if match.group(1) not in SPARE_MASTERS:
                continue
            depth = 0
            position = match.end() - 1
            while True:
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            bodies.append(text[match.start():position + 1])
    found = {re.search(r"cell \((\w+)\)", body).group(1) for body in bodies}
    if found != SPARE_MASTERS:
        raise SystemExit(f"spare Liberty: missing {sorted(SPARE_MASTERS - found)}")
    with open(path, "w") as out:
        out.write(header + "".join(templates) + "".join(bodies) + "\n}\n")


# ABC scripts tried on the patch; the one that needs fewest spares, in one group if it can, is kept
ABC_SCRIPTS = {
    "default": "",
    "area": "-script +strash;dch,-f;map,-a;topo",
    "rewrite": "-script +strash;balance;rewrite;refactor;balance;rewrite;rewrite,-z;balance;refactor,-z;rewrite,-z;balance;map,-a",
    "amap": "-script +strash;dch,-f;amap",
    "nf": "-script +strash;&get,-n;&dch,-f;&nf,-R,1000,-a;&put",
}


def map_patch(work, platform, source):
    """The patch mapped onto the spare masters by each ABC script, as gates over ports and wires."""
    liberty = os.path.join(work, "spares_SS.lib")
    spare_liberty(platform, liberty)
    patch = os.path.join(work, "patch.v")
    with open(patch, "w") as out:
        out.write(source)
    results = {}
    for label, options in ABC_SCRIPTS.items():
        mapped = os.path.join(work, f"patch_{label}.v")
        script = (f"read_verilog {patch}; hierarchy -top eco_patch; proc; opt; techmap; opt -full; "
                  f"abc -liberty {liberty} {options}; opt_clean -purge; write_verilog -noattr -noexpr {mapped}")
        log = os.path.join(work, f"patch_{label}.log")
        with open(log, "w") as out:
            result = subprocess.run(["yosys", "-q", "-p", script], stdout=out, stderr=subprocess.STDOUT)
        if result.returncode:
            raise SystemExit(f"yosys failed on the patch, see {log}")
        results[label] = read_mapped(mapped)
    return results


def read_mapped(path):
    """Gates of Yosys's mapped patch module, each pin on a port (inN), a constant or a wire."""
    text = open(path).read()
    assigns = {left.strip().lstrip("\\"): right.strip().lstrip("\\")
               for left, right in re.findall(r"assign\s+(\S+)\s*=\s*([^;]+);", text)}

    def resolve(name):
        name = name.strip().lstrip("\\")
        seen = set()
        while name in assigns and name not in seen:
            seen.add(name)
            name = assigns[name]
        return name

    gates = []
    drivers = {}
    for match in re.finditer(r"^\s*(\w+_ASAP7_75t_L)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
        gates.append([match.group(1), match.group(2).lstrip("\\"), pins])
    # An output port that a gate drives directly is named after the port; other nets after their wire
    for gate in gates:
        for pin, net in gate[2].items():
            if pin != "Y":
                gate[2][pin] = resolve(net)
    outputs = {}
    for name in sorted(set(re.findall(r"\boutput\s+(\w+)", text))):
        outputs[name] = resolve(name)
    return gates, outputs


def evaluate_gates(cells, gates, known):
    """Values of the gates' outputs from the known values of ports and wires."""
    values = dict(known)
    pending = list(gates)
    while pending:
        progress = []
        for gate in pending:
            master, _, pins = gate
            function = Function.of(cells[master].functions["Y"])
            if all(pins[pin] in values for pin in function.inputs):
                zero = np.zeros_like(next(iter(values.values())))
                values[pins["Y"]] = function.evaluate({pin: values[pins[pin]] for pin in function.inputs}, zero, ~zero)
                progress.append(gate)
        if not progress:
            raise SystemExit("the mapped patch has a loop or an undriven wire")
        pending = [gate for gate in pending if gate not in progress]
    return values


def reduce_gates(cells, gates, outputs, known, table, origin, layout_netlist):
    """Gates whose output equals a net of the layout are dropped for that net."""
    while True:
        values = evaluate_gates(cells, gates, known)
        found = None
        for master, name, pins in gates:
            candidates = table.get(signature(values[pins["Y"]]), ())
            if candidates:
                net = min(candidates, key=lambda c: math.dist(origin, location_of(layout_netlist, c) or (1e6, 1e6)))
                found = (pins["Y"], net)
                break
        if found is None:
            return gates, outputs
        wire, net = found
        port = f"net:{net}"
        known[port] = values[wire]
        gates = [[master, name, {pin: (port if value == wire else value) for pin, value in pins.items()}]
                 for master, name, pins in gates if pins["Y"] != wire]
        outputs = {key: (port if value == wire else value) for key, value in outputs.items()}
        # Gates that no longer drive anything
        while True:
            used = set(outputs.values()) | {value for _, _, pins in gates for pin, value in pins.items() if pin != "Y"}
            kept = [gate for gate in gates if gate[2]["Y"] in used]
            if len(kept) == len(gates):
                break
            gates = kept


def spare_groups(layout_netlist):
    groups = defaultdict(dict)
    free = {}
    for name, instance in layout_netlist.instances.items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        group = match.group(1)
        tie = group + "_lo"
        directions = layout_netlist.masters[instance["master"]]["pins"]
        unused = all(net == tie if directions.get(pin) == "INPUT" else net is None
                     for pin, net in instance["pins"].items())
        groups[group][name] = instance
        free[name] = unused
    return groups, free


def assign_spares(layout_netlist, gates, target):
    """One spare group near the target if it holds every master, else the nearest free spare each."""
    groups, free = spare_groups(layout_netlist)
    needed = defaultdict(int)
    for master, _, _ in gates:
        needed[master] += 1
    ranked = []
    for group, members in groups.items():
        spares = [instance for name, instance in members.items() if free[name]]
        if not spares:
            continue
        x = sum(instance["x"] for instance in members.values()) / len(members)
        y = sum(instance["y"] for instance in members.values()) / len(members)
        ranked.append((math.dist(target, (x, y)), group, spares))
    ranked.sort(key=lambda entry: entry[0])
    for _, group, spares in ranked:
        have = defaultdict(list)
        for instance in spares:
            have[instance["master"]].append(instance["name"])
        if all(len(have[master]) >= count for master, count in needed.items()):
            choice = {}
            for master, name, _ in gates:
                choice[name] = min(have[master])
                have[master].remove(choice[name])
            return choice
    choice = {}
    taken = set()
    for master, name, _ in gates:
        options = [(math.dist(target, (i["x"], i["y"])), i["name"]) for members in groups.values()
                   for i in members.values() if free[i["name"]] and i["master"] == master and i["name"] not in taken]
        if not options:
            raise SystemExit(f"no free spare {master} is left")
        spare = min(options)[1]
        taken.add(spare)
        choice[name] = spare
    return choice


def dead_logic(layout_netlist, cells, released, added):
    """Gates left without a load once the given (instance, pin) loads are moved off their nets."""
    loads = {net: set(entries) for net, entries in layout_netlist.loads.items()}
    for instance, pin, net in released:
        loads.get(net, set()).discard((instance, pin))
    for instance, pin, net in added:
        loads.setdefault(net, set()).add((instance, pin))
    dead = []
    queue = [net for _, _, net in released]
    seen = set()
    while queue:
        net = queue.pop()
        if loads.get(net):
            continue
        driver = layout_netlist.drivers.get(net)
        if driver is None or driver[0] == "port" or driver[0] in seen:
            continue
        instance = layout_netlist.instances[driver[0]]
        cell = cells.get(instance["master"])
        if instance["dont_touch"] or cell is None or cell.state or cell.opaque or SPARE_NAME.match(instance["name"]):
            continue
        directions = layout_netlist.masters[instance["master"]]["pins"]
        outputs = [n for p, n in instance["pins"].items() if directions.get(p) == "OUTPUT" and n is not None]
        if any(loads.get(n) for n in outputs):
            continue
        seen.add(instance["name"])
        dead.append(instance)
        for pin, input_net in instance["pins"].items():
            if directions.get(pin) == "INPUT" and input_net is not None:
                loads.get(input_net, set()).discard((instance["name"], pin))
                queue.append(input_net)
    return dead


def nearest_tie(layout_netlist, place):
    ties = [(math.dist(place, (i["x"], i["y"])), n[:-4] + "_lo") for n, i in layout_netlist.instances.items()
            if re.match(r"^spare_g\d+_tie$", n)]
    return min(ties)[1]


def load_cells(platform):
    paths = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
            if not found:
                raise SystemExit(f"no {group} {flavour} SS Liberty under {platform}/lib/NLDM")
            paths.append(found[0])
    return read_liberty(paths)


def check_masters(cells, *netlists):
    for netlist in netlists:
        for instance in netlist.instances.values():
            master = instance["master"]
            cell = cells.get(master)
            if cell is None and netlist.masters[master]["type"] != "BLOCK":
                if any(d in ("INPUT", "OUTPUT") for d in netlist.masters[master]["pins"].values()):
                    raise SystemExit(f"{netlist.path}: no Liberty function for {master}")


def write_points(path, keys):
    with open(path, "w") as out:
        for key in keys:
            out.write(key + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--new", required=True, help="dump of the new synthesized netlist")
    parser.add_argument("--base", required=True, help="dump of the base synthesized netlist")
    parser.add_argument("--layout", required=True, help="dump of the base database")
    parser.add_argument("--work", required=True)
    parser.add_argument("--plan", help="patch plan to write")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    cells = load_cells(args.platform)
    new_netlist = Netlist(args.new)
    base_netlist = Netlist(args.base)
    layout_netlist = Netlist(args.layout)
    check_masters(cells, new_netlist, base_netlist, layout_netlist)
    new = Model(new_netlist, cells)
    base = Model(base_netlist, cells)
    layout = Model(layout_netlist, cells)
    inputs = sorted(set(new.inputs) | set(base.inputs) | set(layout.inputs))

    # Points that differ already between the base netlist and its layout (scan)
    inherited = formal_differences(args.work, "base_layout", base, layout, inputs)
    print(f"compare: {len(new.points)} points in the new netlist, {len(layout.points)} in the layout")
    print(f"compare: {len(inherited)} points differ between the base netlist and the layout, and are left out")
    for key in sorted(inherited):
        print(f"  inherited {key}")
    write_points(os.path.join(args.work, "inherited_points.txt"), sorted(inherited))

    # A point of the new netlist that the layout lacks would need a register or a macro
    missing = sorted(set(new.points) - set(layout.points) - (set(base.points) - set(layout.points)))
    if missing:
        raise SystemExit(f"{len(missing)} points of the new netlist have no counterpart in the layout "
                         f"(a new register needs a spare flop): {', '.join(missing[:10])}")

    found = formal_differences(args.work, "new_layout", new, layout, inputs)
    changed = sorted(set(found) - set(inherited))
    print(f"compare: {len(changed)} changed points")
    for key in changed:
        print(f"  changed {key}")
    write_points(os.path.join(args.work, "changed_points.txt"), changed)
    if not changed:
        raise SystemExit("no point changed: nothing to patch")

    # Equivalent nets by simulation around the counterexamples; the patch is proved below
    cexes = [found[key] for key in changed]
    for attempt in range(3):
        patterns = pattern_set(inputs, cexes, args.seed + attempt)
        new_values = new.simulate(patterns)
        layout_values = layout.simulate(patterns)
        source, port_map, outputs, copied, table = build_patch(cells, new_netlist, new_values, layout_netlist,
                                                               layout_values, changed)
        print(f"patch: {copied} gates of the new netlist over {len(port_map)} nets of the layout")
        target = layout_netlist.instances[outputs[0][1]]
        origin = (target["x"], target["y"])
        best = None
        for label, (gates, mapped_outputs) in map_patch(args.work, args.platform, source).items():
            ports = {port: f"net:{net}" for net, port in port_map.items()}
            gates = [[master, name, {pin: ports.get(value, value) for pin, value in pins.items()}]
                     for master, name, pins in gates]
            mapped_outputs = {key: ports.get(value, value) for key, value in mapped_outputs.items()}
            known = {f"net:{net}": layout_values[net] for net in port_map}
            gates, mapped_outputs = reduce_gates(cells, gates, mapped_outputs, known, table, origin, layout_netlist)
            edits, choice, dead = plan_edits(cells, layout_netlist, gates, mapped_outputs, outputs)
            groups = {SPARE_NAME.match(spare).group(1) for spare in choice.values()}
            spread = sum(math.dist(origin, (layout_netlist.instances[spare]["x"], layout_netlist.instances[spare]["y"]))
                         for spare in choice.values())
            cost = (len(groups), len(gates), spread)
            print(f"patch: ABC script {label}: {len(gates)} spare gates in {len(groups)} groups")
            if best is None or cost < best[0]:
                best = (cost, label, gates, edits, choice, dead)
        _, label, gates, edits, choice, dead = best
        print(f"patch: {len(gates)} spare gates from ABC script {label}")
        patched = Model(layout_netlist.edited(edits), cells)
        wrong = formal_differences(args.work, "new_patch", new, patched, inputs)
        remaining = sorted(set(wrong) - set(inherited))
        if not remaining:
            break
        print(f"patch: {len(remaining)} points still differ ({remaining[0]}), again with its counterexample")
        cexes.extend(wrong[key] for key in remaining)
    else:
        raise SystemExit("the patch does not prove equal to the new netlist")
    print("patch: proved equal to the new netlist at every point but the inherited ones")

    with open(args.plan, "w") as out:
        out.write("# instance pin net (- to disconnect)\n")
        for point in changed:
            out.write(f"# changed {point}\n")
        for master, name, _ in gates:
            spare = layout_netlist.instances[choice[name]]
            out.write(f"# spare {choice[name]} {master} {spare['x']:.3f} {spare['y']:.3f}\n")
        for instance in dead:
            out.write(f"# dead {instance['name']} {instance['master']} {instance['x']:.3f} {instance['y']:.3f}\n")
        for instance, pin, net in edits:
            out.write(f"{instance} {pin} {net}\n")
    for master, name, _ in gates:
        spare = layout_netlist.instances[choice[name]]
        print(f"spare: {choice[name]} {master} at ({spare['x']:.3f}, {spare['y']:.3f})")
    for instance in dead:
        print(f"dead: {instance['name']} {instance['master']} at ({instance['x']:.3f}, {instance['y']:.3f})")
    print(f"plan: {len(edits)} pin edits in {args.plan}")


def plan_edits(cells, layout_netlist, gates, mapped_outputs, outputs):
    """Pin edits: the spares' pins, the registers' D, and the dead gates' pins."""
    fresh = {}

    def layout_net(name):
        if name.startswith("net:"):
            return name[4:]
        if name.startswith("1'b"):
            raise SystemExit(f"the mapped patch ties a pin to {name}")
        return fresh.setdefault(name, f"erratum1_n{len(fresh)}")

    places = [(layout_netlist.instances[target]["x"], layout_netlist.instances[target]["y"])
              for _, target, _, _ in outputs]
    for _, _, pins in gates:
        for value in pins.values():
            if value.startswith("net:"):
                place = location_of(layout_netlist, value[4:])
                if place:
                    places.append(place)
    centre = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
    choice = assign_spares(layout_netlist, gates, centre)

    edits = []
    for master, name, pins in gates:
        for pin, net in sorted(pins.items()):
            edits.append((choice[name], pin, layout_net(net)))
    released = []
    for index, (point, target, pin, _) in enumerate(outputs):
        driver = mapped_outputs[f"out{index}"]
        released.append((target, pin, layout_netlist.instances[target]["pins"][pin]))
        edits.append((target, pin, layout_net(driver)))

    dead = dead_logic(layout_netlist, cells, released, edits)
    for instance in dead:
        tie = nearest_tie(layout_netlist, (instance["x"], instance["y"]))
        directions = layout_netlist.masters[instance["master"]]["pins"]
        for pin, net in sorted(instance["pins"].items()):
            if directions.get(pin) == "INPUT":
                edits.append((instance["name"], pin, tie))
            elif net is not None:
                edits.append((instance["name"], pin, "-"))
    return edits, choice, dead


if __name__ == "__main__":
    main()
