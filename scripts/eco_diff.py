# ------------------------------------------------------------------
# eco_diff.py  Logical difference of two netlists as layout edits
# ------------------------------------------------------------------

"""Edit list that brings a routed layout to the netlist of a patched RTL.

usage: eco_diff.py --old SYNTH.v --new SYNTH.v --layout FINAL.v --def FINAL.def
                   --lib LIBERTY [--lib ...] --work FOLDER --edits EDITS.tcl
                   --summary SUMMARY.txt [--abc yosys-abc]

Flat synthesis restructures logic far from a patch, so cones that differ in
structure are compared on random leaf values as well, and those that no
pattern tells apart are proved equal by ABC before they count as unchanged.
"""

import argparse
import hashlib
import os
import random
import re
import subprocess
from collections import defaultdict

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


# ==================================================================
# Liberty
# ==================================================================

class Library:
    """Pin directions, output functions and sequential cells"""

    def __init__(self):
        self.pins = {}
        self.functions = {}
        self.sequential = set()

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        tokens = re.findall(r'"[^"]*"|[A-Za-z_][\w.\[\]!]*|[{}():;,]|[^\s]', text)
        groups = []
        pins = []
        cell = None
        position = 0
        while position < len(tokens):
            token = tokens[position]
            following = tokens[position + 1] if position + 1 < len(tokens) else ""
            if token == "}":
                kind = groups.pop()
                if kind == "cell":
                    cell = None
                elif kind in ("pin", "bus"):
                    pins.pop()
                position += 1
            elif token == "{":
                groups.append("")
                position += 1
            elif following == "(" and re.match(r"[A-Za-z_]", token):
                close = tokens.index(")", position)
                argument = " ".join(tokens[position + 2:close]).strip('"')
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    groups.append(token)
                    position += 1
                    if token == "cell":
                        cell = argument
                        self.pins.setdefault(cell, {})
                        self.functions.setdefault(cell, {})
                    elif token in ("ff", "latch", "statetable") and cell:
                        self.sequential.add(cell)
                    elif token in ("pin", "bus"):
                        pins.append(argument)
            elif following == ":" and cell and position + 2 < len(tokens):
                value = tokens[position + 2].strip('"')
                pin = pins[-1] if pins else None
                if token == "direction" and pin is not None:
                    self.pins[cell].setdefault(pin, value)
                elif token == "function" and pin is not None:
                    self.functions[cell][pin] = value
                elif token == "clock_gating_integrated_cell":
                    self.sequential.add(cell)
                position += 3
            else:
                position += 1

    def direction(self, master, pin):
        pins = self.pins.get(master)
        if pins is None:
            raise SystemExit(f"eco_diff: no Liberty cell {master}")
        if pin in pins:
            return pins[pin]
        base = re.sub(r"\[\d+\]$", "", pin)
        if base in pins:
            return pins[base]
        raise SystemExit(f"eco_diff: no pin {pin} on {master}")

    def outputs(self, master):
        return [pin for pin, kind in self.pins[master].items() if kind == "output"]

    @staticmethod
    def is_macro(master):
        return not master.startswith("sg13g2_")


# ==================================================================
# Cell functions
# ==================================================================

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^&|']|[01]", re.sub(r"(?<=[\w)'])\s+(?=[\w(!])", "*", text))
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
            node = ("not", primary())
        elif token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def factor():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def term():
        node = factor()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, factor())
        return node

    def expression():
        node = term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, term())
        return node

    return expression()


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return evaluate(node[1], values) ^ 1
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class CellKinds:
    """Inputs, truth tables, exchangeable pins, buffers and constants of each master"""

    def __init__(self, library):
        self.library = library
        self.cache = {}

    def describe(self, master):
        if master in self.cache:
            return self.cache[master]
        library = self.library
        inputs = sorted(pin for pin, kind in library.pins[master].items() if kind == "input")
        outputs = {}
        for pin, text in library.functions[master].items():
            if library.pins[master].get(pin) != "output":
                continue
            node = parse_function(text)
            table = tuple(evaluate(node, {name: (row >> k) & 1 for k, name in enumerate(inputs)})
                          for row in range(1 << len(inputs)))
            outputs[pin] = (node, table)
        classes = []
        for pin in inputs:
            for members in classes:
                if self.exchangeable(inputs, outputs, members[0], pin):
                    members.append(pin)
                    break
            else:
                classes.append([pin])
        description = {"inputs": inputs, "outputs": outputs, "classes": classes}
        self.cache[master] = description
        return description

    @staticmethod
    def exchangeable(inputs, outputs, first, second):
        for node, table in outputs.values():
            for row in range(1 << len(inputs)):
                values = {name: (row >> k) & 1 for k, name in enumerate(inputs)}
                values[first], values[second] = values[second], values[first]
                if evaluate(node, values) != table[row]:
                    return False
        return True

    def buffer_input(self, master, pin):
        output = self.describe(master)["outputs"].get(pin)
        return output[0][1] if output and output[0][0] == "var" else None

    def constant(self, master, pin):
        output = self.describe(master)["outputs"].get(pin)
        return output[0][1] if output and output[0][0] == "const" else None


# ==================================================================
# Verilog netlists
# ==================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],;.:=]")


def read_tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


class Cell:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    """A flat gate-level netlist of bit nets"""

    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.aliases = {}
        self.parse(read_tokens(path))
        self.link()

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def parse(self, tokens):
        count = len(tokens)

        def expression(start):
            """Bits of an expression, MSB first, and the position after it"""
            token = tokens[start]
            if token == "{":
                bits = []
                position = start + 1
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    part, position = expression(position)
                    bits.extend(part)
                return bits, position + 1
            if re.match(r"\d+'", token):
                width, literal = token.split("'")
                value = int(literal[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[literal[0].lower()])
                return [f"1'b{(value >> k) & 1}" for k in range(int(width) - 1, -1, -1)], start + 1
            if start + 1 < count and tokens[start + 1] == "[":
                if tokens[start + 3] == ":":
                    msb, lsb = int(tokens[start + 2]), int(tokens[start + 4])
                    step = -1 if msb >= lsb else 1
                    return [f"{token}[{k}]" for k in range(msb, lsb + step, step)], start + 6
                return [f"{token}[{tokens[start + 2]}]"], start + 4
            return self.bits(token), start + 1

        position = 0
        while position < count:
            token = tokens[position]
            if token == "module":
                position = tokens.index(";", position) + 1
            elif token in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                words = tokens[position + 1:end]
                span = None
                if words and words[0] == "[":
                    span = (int(words[1]), int(words[3]))
                    words = words[5:]
                for name in (word for word in words if word != ","):
                    if span:
                        self.ranges[name] = span
                    if token == "input":
                        self.inputs.extend(self.bits(name))
                    elif token == "output":
                        self.outputs.extend(self.bits(name))
                position = end + 1
            elif token == "assign":
                left, after = expression(position + 1)
                right, after = expression(after + 1)
                for target, source in zip(left, right):
                    self.aliases[target] = source
                position = after + 1
            elif token == "endmodule":
                position += 1
            else:
                cell = Cell(tokens[position + 1], token)
                position += 3
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    pin = tokens[position + 1]
                    if tokens[position + 3] == ")":
                        position += 4
                        continue
                    bits, position = expression(position + 3)
                    position += 1
                    if len(bits) == 1:
                        cell.pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            cell.pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                self.cells[cell.name] = cell
                position = tokens.index(";", position) + 1

    def resolve(self, net):
        steps = 0
        while net in self.aliases:
            net = self.aliases[net]
            steps += 1
            if steps > 10000:
                raise SystemExit(f"eco_diff: assignment loop at {net}")
        return net

    def link(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for cell in self.cells.values():
            for pin, net in list(cell.pins.items()):
                net = self.resolve(net)
                cell.pins[pin] = net
                if self.library.direction(cell.master, pin) == "output":
                    self.driver[net] = (cell.name, pin)
                else:
                    self.loads[net].append((cell.name, pin))
        self.port_net = {port: self.resolve(port) for port in self.outputs}
        for port, net in self.port_net.items():
            self.loads[net].append(("port", port))

    def is_sequential(self, cell):
        return cell.master in self.library.sequential

    def is_macro(self, cell):
        return self.library.is_macro(cell.master)

    def input_pins(self, cell):
        return [(pin, net) for pin, net in sorted(cell.pins.items())
                if self.library.direction(cell.master, pin) != "output"]


# Registers pair by name, without the suffix that synthesis gives the
# kind of their flop (enable, reset)
def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def leaf(netlist, kinds, net):
    """Leaf that drives a net, or None for a gate"""
    if net.startswith("1'b"):
        return ("const", int(net[3]))
    driver = netlist.driver.get(net)
    if driver is None:
        return ("undriven",)
    if driver[0] == "port":
        return ("port", driver[1])
    cell = netlist.cells[driver[0]]
    if netlist.is_macro(cell):
        return ("macro", cell.name, driver[1])
    if netlist.is_sequential(cell):
        return ("register", register_key(cell.name), driver[1])
    value = kinds.constant(cell.master, driver[1])
    if value is not None:
        return ("const", value)
    return None


def walk(netlist, kinds, net, memo, at_leaf, at_gate):
    """Value of a net from its cone, computed without recursion"""
    stack = [net]
    while stack:
        top = stack[-1]
        if top in memo:
            stack.pop()
            continue
        found = leaf(netlist, kinds, top)
        if found is not None:
            memo[top] = at_leaf(found)
            stack.pop()
            continue
        cell_name, pin = netlist.driver[top]
        cell = netlist.cells[cell_name]
        repeated = kinds.buffer_input(cell.master, pin)
        needed = [repeated] if repeated else kinds.describe(cell.master)["inputs"]
        waiting = [cell.pins[name] for name in needed if name in cell.pins and cell.pins[name] not in memo]
        if waiting:
            stack.extend(waiting)
            continue
        if repeated:
            memo[top] = memo[cell.pins[repeated]] if repeated in cell.pins else at_leaf(("undriven",))
        else:
            memo[top] = at_gate(cell, pin, memo)
        stack.pop()
    return memo[net]


class Structure:
    """Cone structures of several netlists in one shared table"""

    def __init__(self, kinds):
        self.kinds = kinds
        self.table = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def signature(self, netlist):
        memo = {}
        undriven = self.intern(("undriven",))

        def at_gate(cell, pin, values):
            description = self.kinds.describe(cell.master)
            children = tuple(tuple(sorted(values[cell.pins[name]] if name in cell.pins else undriven
                                          for name in members))
                             for members in description["classes"])
            return self.intern(("gate", description["outputs"][pin][1], children))

        return lambda net: walk(netlist, self.kinds, net, memo, self.intern, at_gate), memo


class Simulation:
    """Values of nets over random patterns of the leaves, the same in every netlist"""

    def __init__(self, kinds):
        self.kinds = kinds
        self.leaves = {}
        self.compiled = {}

    def leaf_value(self, key):
        if key[0] == "const":
            return MASK if key[1] else 0
        if key not in self.leaves:
            seed = int(hashlib.sha256(repr(key).encode()).hexdigest(), 16)
            self.leaves[key] = random.Random(seed).getrandbits(PATTERNS)
        return self.leaves[key]

    def function(self, master, pin):
        if (master, pin) not in self.compiled:
            node = self.kinds.describe(master)["outputs"][pin][0]

            def build(node):
                kind = node[0]
                if kind == "var":
                    return lambda values, name=node[1]: values.get(name, 0)
                if kind == "const":
                    return (lambda values: MASK) if node[1] else (lambda values: 0)
                if kind == "not":
                    inner = build(node[1])
                    return lambda values: inner(values) ^ MASK
                left, right = build(node[1]), build(node[2])
                if kind == "and":
                    return lambda values: left(values) & right(values)
                if kind == "or":
                    return lambda values: left(values) | right(values)
                return lambda values: left(values) ^ right(values)

            self.compiled[(master, pin)] = build(node)
        return self.compiled[(master, pin)]

    def values(self, netlist):
        memo = {}

        def at_gate(cell, pin, values):
            inputs = {name: values[net] for name, net in cell.pins.items() if net in values}
            return self.function(cell.master, pin)(inputs)

        return lambda net: walk(netlist, self.kinds, net, memo, self.leaf_value, at_gate)


# ==================================================================
# Proofs with ABC
# ==================================================================

class Prover:
    """Combinational equivalence of pairs of nets, old against new, by ABC's cec"""

    def __init__(self, kinds, work, abc):
        self.kinds = kinds
        self.work = work
        self.abc = abc
        self.runs = 0
        os.makedirs(work, exist_ok=True)

    @staticmethod
    def leaf_name(key):
        return "l_" + hashlib.sha1(repr(key).encode()).hexdigest()[:16]

    def cone(self, netlist, nets):
        """Gates and leaves of the cones of the nets"""
        gates = {}
        leaves = {}
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            found = leaf(netlist, self.kinds, net)
            if found is not None:
                leaves[net] = found
                continue
            cell_name, pin = netlist.driver[net]
            cell = netlist.cells[cell_name]
            gates[net] = (cell, pin)
            for name in self.kinds.describe(cell.master)["inputs"]:
                if name in cell.pins:
                    stack.append(cell.pins[name])
        return gates, leaves

    def write(self, path, netlist, outputs, inputs):
        gates, leaves = self.cone(netlist, outputs)
        names = {}

        def name_of(net):
            if net in leaves:
                return self.leaf_name(leaves[net])
            if net not in names:
                names[net] = f"n{len(names)}"
            return names[net]

        lines = [".model cone", ".inputs " + " ".join(sorted(inputs)),
                 ".outputs " + " ".join(f"o{k}" for k in range(len(outputs))),
                 ".names zero",
                 f".names {self.leaf_name(('const', 0))}",
                 f".names {self.leaf_name(('const', 1))}", "1"]
        for net, (cell, pin) in gates.items():
            description = self.kinds.describe(cell.master)
            inputs_of = [name_of(cell.pins[name]) if name in cell.pins else "zero"
                         for name in description["inputs"]]
            lines.append(".names " + " ".join(inputs_of + [name_of(net)]))
            for row, value in enumerate(description["outputs"][pin][1]):
                if value:
                    bits = "".join(str((row >> k) & 1) for k in range(len(inputs_of)))
                    lines.append(f"{bits} 1")
        for k, net in enumerate(outputs):
            lines.append(f".names {name_of(net)} o{k}")
            lines.append("1 1")
        lines.append(".end")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def leaf_inputs(self, netlist, nets):
        gates, leaves = self.cone(netlist, nets)
        return {self.leaf_name(key) for key in leaves.values() if key[0] != "const"}

    def equal(self, old, new, pairs):
        """True where ABC proves every pair equal"""
        old_nets = [pair[0] for pair in pairs]
        new_nets = [pair[1] for pair in pairs]
        inputs = self.leaf_inputs(old, old_nets) | self.leaf_inputs(new, new_nets)
        self.runs += 1
        old_file = os.path.join(self.work, "old.blif")
        new_file = os.path.join(self.work, "new.blif")
        self.write(old_file, old, old_nets, inputs)
        self.write(new_file, new, new_nets, inputs)
        log = os.path.join(self.work, f"cec_{self.runs}.log")
        result = subprocess.run([self.abc, "-c", f"cec -T 3600 -C 100000 {old_file} {new_file}"],
                                capture_output=True, text=True)
        text = result.stdout + result.stderr
        with open(log, "w") as handle:
            handle.write(text)
        if result.returncode == 0 and "Networks are equivalent" in text:
            return True
        if "NOT EQUIVALENT" in text or "UNDECIDED" in text.upper():
            return False
        raise SystemExit(f"eco_diff: no verdict from ABC, see {log}")

    def failing(self, old, new, pairs):
        """Pairs that are not proved equal, found by halving"""
        if not pairs:
            return []
        if self.equal(old, new, pairs):
            return []
        if len(pairs) == 1:
            return list(pairs)
        middle = len(pairs) // 2
        return self.failing(old, new, pairs[:middle]) + self.failing(old, new, pairs[middle:])


# ==================================================================
# Layout DEF: placement and groups
# ==================================================================

def def_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_def(path):
    groups = {}
    with open(path) as handle:
        section = None
        group = None
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "GROUPS":
                section = "GROUPS"
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "GROUPS":
                if words[0] == "-":
                    group = words[1]
                    groups[group] = set()
                    words = words[2:]
                for word in words:
                    if word in ("+", ";"):
                        break
                    groups[group].add(def_name(word))
    return groups


# ==================================================================
# Edits
# ==================================================================

class Edits:
    def __init__(self, args):
        self.library = Library()
        for path in args.lib:
            self.library.read(path)
        self.kinds = CellKinds(self.library)
        self.old = Netlist(args.old, self.library)
        self.new = Netlist(args.new, self.library)
        self.layout = Netlist(args.layout, self.library)
        self.aon = read_def(args.def_file).get("AON", set())
        if not self.aon:
            raise SystemExit(f"eco_diff: {args.def_file} has no AON group")
        self.prover = Prover(self.kinds, args.work, args.abc)

        structure = Structure(self.kinds)
        self.old_signature, self.old_memo = structure.signature(self.old)
        self.new_signature, _ = structure.signature(self.new)
        simulation = Simulation(self.kinds)
        self.old_value = simulation.values(self.old)
        self.new_value = simulation.values(self.new)

        self.layout_registers = {register_key(name): name for name, cell in self.layout.cells.items()
                                 if self.layout.is_sequential(cell)}
        self.notes = []

    @staticmethod
    def endpoints(netlist):
        found = {}
        for cell in netlist.cells.values():
            if netlist.is_macro(cell):
                found[cell.name] = cell
            elif netlist.is_sequential(cell):
                found[register_key(cell.name)] = cell
        return found

    # ------------------------------------------------------------------
    # Changed endpoints
    # ------------------------------------------------------------------

    def compare(self):
        old_cells = self.endpoints(self.old)
        new_cells = self.endpoints(self.new)
        self.added = sorted(key for key in new_cells if key not in old_cells)
        self.removed = sorted(key for key in old_cells if key not in new_cells)
        if set(self.new.inputs) != set(self.old.inputs) or set(self.new.outputs) != set(self.old.outputs):
            raise SystemExit("eco_diff: the patched netlist has other ports; ports are frozen")

        # (key, pin, old net, new net) of every endpoint pin in both
        pins = []
        for key in sorted(new_cells):
            if key in old_cells:
                old_cell, new_cell = old_cells[key], new_cells[key]
                for pin, net in self.new.input_pins(new_cell):
                    pins.append((key, pin, old_cell.pins.get(pin), net))
        for port in self.new.outputs:
            pins.append(("port", port, self.old.port_net[port], self.new.port_net[port]))

        changed = []
        unproved = []
        self.structural = 0
        for key, pin, old_net, new_net in pins:
            if old_net is None:
                changed.append((key, pin))
                continue
            if self.old_signature(old_net) == self.new_signature(new_net):
                continue
            self.structural += 1
            if self.old_value(old_net) != self.new_value(new_net):
                changed.append((key, pin))
            else:
                unproved.append((key, pin, old_net, new_net))

        # Cones that no pattern tells apart must be proved equal
        failed = self.prover.failing(self.old, self.new, [(item[2], item[3]) for item in unproved])
        failed = set(failed)
        for key, pin, old_net, new_net in unproved:
            if (old_net, new_net) in failed:
                changed.append((key, pin))
                self.notes.append(f"{key} {pin}: equal on every pattern but not proved, so it is rebuilt")
        self.proved = len(unproved) - len(failed)

        self.changed = defaultdict(list)
        self.changed_ports = []
        for key, pin in changed:
            if key == "port":
                self.changed_ports.append(pin)
            else:
                self.changed[key].append(pin)

    # ------------------------------------------------------------------
    # Sources in the layout
    # ------------------------------------------------------------------

    def layout_region(self, name):
        if name.startswith("u_aon."):
            return "AON"
        if name.startswith("u_sw."):
            return "SW"
        return "AON" if name in self.aon else "SW"

    def find_reusable(self):
        """Layout source of each old net, by structure and by value"""
        old = self.old
        self.by_structure = {}
        self.by_value = {}
        rare = PATTERNS // 64
        for net in sorted(old.driver):
            driver = old.driver[net]
            if driver[0] == "port":
                continue
            cell = old.cells[driver[0]]
            if old.is_macro(cell) or old.is_sequential(cell):
                continue
            if self.kinds.buffer_input(cell.master, driver[1]) is not None:
                continue
            if self.kinds.constant(cell.master, driver[1]) is not None:
                continue
            placed = self.layout.cells.get(cell.name)
            if placed is None or driver[1] not in placed.pins:
                continue
            if self.kinds.describe(placed.master)["outputs"].get(driver[1], (None, None))[1] != \
                    self.kinds.describe(cell.master)["outputs"][driver[1]][1]:
                continue
            source = ("pin", cell.name, driver[1], net)
            self.by_structure.setdefault(self.old_signature(net), source)
            # A net that is almost always 0 or 1 on random patterns is
            # matched by structure alone, since many unequal nets share
            # that value.
            value = self.old_value(net)
            ones = bin(value).count("1")
            if rare <= ones <= PATTERNS - rare:
                self.by_value.setdefault(value, source)

    def assign_regions(self):
        # As the flow assigns them: a cell of the RTL keeps its hierarchy's
        # region, a cell fed from SW stays in SW, and any other one joins
        # AON if it feeds AON or a port.
        netlist = self.new

        def named(cell):
            if cell.name.startswith("u_aon."):
                return "AON"
            if cell.name.startswith("u_sw."):
                return "SW"
            return None

        fed_from_sw = {}
        feeds = {}

        def from_sw(start):
            stack = [start]
            while stack:
                cell = stack[-1]
                if cell.name in fed_from_sw:
                    stack.pop()
                    continue
                result = False
                waiting = []
                for pin, net in netlist.input_pins(cell):
                    driver = netlist.driver.get(net)
                    if driver is None or driver[0] == "port":
                        continue
                    source = netlist.cells[driver[0]]
                    region = named(source)
                    if region == "SW":
                        result = True
                    elif region is None and not netlist.is_sequential(source):
                        if source.name not in fed_from_sw:
                            waiting.append(source)
                        elif fed_from_sw[source.name]:
                            result = True
                if waiting and not result:
                    stack.extend(waiting)
                    continue
                fed_from_sw[cell.name] = result
                stack.pop()
            return fed_from_sw[start.name]

        def feeds_aon(start):
            stack = [start]
            while stack:
                cell = stack[-1]
                if cell.name in feeds:
                    stack.pop()
                    continue
                result = False
                waiting = []
                for pin in self.library.outputs(cell.master):
                    for load_name, load_pin in netlist.loads.get(cell.pins.get(pin), []):
                        if load_name == "port":
                            result = True
                            continue
                        load = netlist.cells[load_name]
                        region = named(load)
                        if region == "AON":
                            result = True
                        elif region is None and not netlist.is_sequential(load):
                            if load.name not in feeds:
                                waiting.append(load)
                            elif feeds[load.name]:
                                result = True
                if waiting and not result:
                    stack.extend(waiting)
                    continue
                feeds[cell.name] = result
                stack.pop()
            return feeds[start.name]

        self.regions = {}
        self.sw_fed = set()
        for cell in netlist.cells.values():
            region = named(cell)
            if region is None:
                region = "SW" if from_sw(cell) else ("AON" if feeds_aon(cell) else "SW")
                if fed_from_sw[cell.name]:
                    self.sw_fed.add(cell.name)
            elif region == "SW":
                self.sw_fed.add(cell.name)
            self.regions[cell.name] = region

    def prefix_for(self, cell, region):
        """Hierarchy of the registers and ports that a generated gate serves"""
        netlist = self.new
        paths = set()
        seen = set()
        frontier = [cell]
        while frontier and len(seen) < 5000:
            current = frontier.pop()
            if current.name in seen:
                continue
            seen.add(current.name)
            for pin in self.library.outputs(current.master):
                for load_name, load_pin in netlist.loads.get(current.pins.get(pin), []):
                    if load_name == "port":
                        paths.add("u_aon")
                        continue
                    load = netlist.cells[load_name]
                    if re.fullmatch(r"_\d+_", load.name):
                        frontier.append(load)
                    elif "." in load.name:
                        paths.add(register_key(load.name).rsplit(".", 1)[0])
        top = "u_aon" if region == "AON" else "u_sw"
        paths = sorted(path for path in paths if path == top or path.startswith(top + "."))
        if not paths:
            return top
        common = paths[0].split(".")
        for path in paths[1:]:
            parts = path.split(".")
            size = 0
            while size < min(len(common), len(parts)) and common[size] == parts[size]:
                size += 1
            common = common[:size]
        return ".".join(common) or top

    def source(self, net, region):
        """Layout source of a net of the patched netlist, building cells where needed"""
        netlist = self.new
        found = leaf(netlist, self.kinds, net)
        if found is not None:
            kind = found[0]
            if kind == "const":
                return ("const", found[1])
            if kind == "port":
                return ("port", found[1])
            if kind == "undriven":
                raise SystemExit(f"eco_diff: {net} has no driver in the patched netlist")
            driver_name, pin = netlist.driver[net]
            if kind == "macro":
                return ("pin", driver_name, pin)
            key = found[1]
            if key in self.layout_registers and key not in self.added:
                return ("pin", self.layout_registers[key], pin)
            return ("new", driver_name, pin)
        cell_name, pin = netlist.driver[net]
        cell = netlist.cells[cell_name]
        repeated = self.kinds.buffer_input(cell.master, pin)
        if repeated is not None:
            return self.source(cell.pins[repeated], region)

        # A gate that AON logic reads must be powered from AON, unless its
        # signal comes from SW anyway (ahead of a clamp).
        if cell.name in self.sw_fed:
            needed = "SW"
        else:
            needed = "AON" if region == "AON" else self.regions[cell.name]

        # An old gate is taken from the layout, if the layout powers it
        # as the new gate needs
        for reused, kind in ((self.by_structure.get(self.new_signature(net)), "structure"),
                             (self.by_value.get(self.new_value(net)), "value")):
            if reused is None:
                continue
            if kind == "value" and (reused[3], net) in self.refused:
                continue
            if needed == "AON" and self.layout_region(reused[1]) != "AON":
                continue
            if kind == "value":
                self.matched.add((reused[3], net))
            return reused[:3]
        return ("new", self.build_cell(cell, needed), pin)

    def build_cell(self, cell, cell_region):
        key = (cell.name, cell_region)
        if key in self.built:
            return self.built[key]
        if re.fullmatch(r"_\d+_", cell.name):
            prefix = self.prefix_for(cell, cell_region)
            while True:
                name = f"{prefix}.eco_{self.counter[prefix]}"
                self.counter[prefix] += 1
                if name not in self.layout.cells:
                    break
        else:
            name = cell.name
            if name in self.layout.cells or name in self.new_cells:
                name = f"{name}_eco"
        self.built[key] = name
        self.new_cells[name] = (cell.master, cell_region)
        self.new_pins[name] = {}
        for pin, net in self.new.input_pins(cell):
            self.new_pins[name][pin] = self.source(net, cell_region)
        return name

    def plan(self):
        """New cells and connections, with value matches refused once disproved"""
        self.assign_regions()
        self.find_reusable()
        self.refused = set()
        for round_number in range(1, 6):
            self.new_cells = {}
            self.new_pins = {}
            self.reconnect = []
            self.built = {}
            self.counter = defaultdict(int)
            self.matched = set()
            self.connect_all()
            failed = self.prover.failing(self.old, self.new, sorted(self.matched))
            self.value_matches = len(self.matched) - len(failed)
            if not failed:
                return
            self.refused |= set(failed)
            self.notes.append(f"round {round_number}: {len(failed)} value matches not proved, refused")
        raise SystemExit("eco_diff: value matches still not proved after five rounds")

    def connect_all(self):
        new_endpoints = self.endpoints(self.new)

        # New registers, each flop as the layout's scan twin
        for key in self.added:
            cell = new_endpoints[key]
            master = cell.master
            if master.startswith("sg13g2_df"):
                master = master.replace("sg13g2_df", "sg13g2_sdf", 1)
            region = "AON" if cell.name.startswith("u_aon.") else "SW"
            self.new_cells[cell.name] = (master, region)
            self.new_pins[cell.name] = {}
        for key in self.added:
            cell = new_endpoints[key]
            region = self.new_cells[cell.name][1]
            for pin, net in self.new.input_pins(cell):
                self.new_pins[cell.name][pin] = self.source(net, region)

        # Changed pins of kept registers, clock gates and macros
        for key in sorted(self.changed):
            cell = new_endpoints[key]
            target = self.layout_registers.get(key) or (key if key in self.layout.cells else None)
            if target is None:
                raise SystemExit(f"eco_diff: {key} is missing from the layout")
            region = self.layout_region(target)
            for pin in self.changed[key]:
                self.reconnect.append((target, pin, self.source(cell.pins[pin], region)))

        # Changed outputs, ahead of the layout's port buffer
        for port in self.changed_ports:
            net = self.layout.port_net[port]
            driver = self.layout.driver.get(net)
            if driver is None or driver[0] == "port":
                raise SystemExit(f"eco_diff: output {port} has no driver in the layout")
            buffer = self.layout.cells[driver[0]]
            repeated = self.kinds.buffer_input(buffer.master, driver[1])
            if repeated is None:
                raise SystemExit(f"eco_diff: output {port} has no port buffer in the layout")
            self.reconnect.append((buffer.name, repeated, self.source(self.new.port_net[port], "AON")))

    # ------------------------------------------------------------------
    # Dead cells
    # ------------------------------------------------------------------

    def find_dead(self):
        layout = self.layout
        removed = []
        for key in self.removed:
            if key in self.layout_registers:
                removed.append(self.layout_registers[key])
            else:
                raise SystemExit(f"eco_diff: removed register {key} is missing from the layout")
        self.removed_registers = sorted(removed)

        cut = {(instance, pin) for instance, pin, _ in self.reconnect}
        cut |= {(name, pin) for name in self.removed_registers for pin in layout.cells[name].pins}
        used = set()
        for source in [source for pins in self.new_pins.values() for source in pins.values()] + \
                [item[2] for item in self.reconnect]:
            if source[0] == "pin":
                used.add(layout.cells[source[1]].pins[source[2]])

        live_cells = set()
        live_nets = set()
        stack = []

        def reach(net):
            if net in live_nets:
                return
            live_nets.add(net)
            driver = layout.driver.get(net)
            if driver and driver[0] != "port" and driver[0] not in live_cells:
                live_cells.add(driver[0])
                stack.append(layout.cells[driver[0]])

        for cell in layout.cells.values():
            if cell.name in self.removed_registers:
                continue
            if layout.is_sequential(cell) or layout.is_macro(cell) or not self.library.outputs(cell.master):
                live_cells.add(cell.name)
                stack.append(cell)
        for net in list(layout.port_net.values()) + sorted(used):
            reach(net)
        while stack:
            cell = stack.pop()
            for pin, net in layout.input_pins(cell):
                if (cell.name, pin) not in cut:
                    reach(net)
        self.dead = sorted(name for name in layout.cells
                           if name not in live_cells and name not in self.removed_registers)

    # ------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------

    def write(self, edits_path, summary_path):
        def text(source):
            if source[0] in ("pin", "new"):
                return f"{source[0]} {{{source[1]}}} {source[2]}"
            return f"{source[0]} {{{source[1]}}}"

        with open(edits_path, "w") as handle:
            handle.write("# Edits of the functional ECO, written by scripts/eco_diff.py\n")
            handle.write(f"# old {self.old.path}\n# new {self.new.path}\n# layout {self.layout.path}\n")
            for name in self.removed_registers:
                handle.write(f"remove_register {{{name}}}\n")
            for name in self.dead:
                handle.write(f"remove {{{name}}}\n")
            for name, (master, region) in self.new_cells.items():
                handle.write(f"cell {{{name}}} {master} {region}\n")
            for name, pins in self.new_pins.items():
                for pin, source in sorted(pins.items()):
                    handle.write(f"connect {{{name}}} {pin} {text(source)}\n")
            for instance, pin, source in self.reconnect:
                handle.write(f"connect {{{instance}}} {pin} {text(source)}\n")

        gates = sorted(name for name in self.new_cells if register_key(name) not in self.added)
        rows = [
            ("Endpoint pins of a new structure", self.structural),
            ("  of these proved equal", self.proved),
            ("Registers added", len(self.added)),
            ("Registers removed", len(self.removed)),
            ("Registers with a changed input", len(self.changed)),
            ("Outputs with a changed cone", len(self.changed_ports)),
            ("Pins reconnected", len(self.reconnect)),
            ("Gates added", len(gates)),
            ("Gates taken by proved function", self.value_matches),
            ("Layout cells removed", len(self.dead) + len(self.removed_registers)),
            ("ABC runs", self.prover.runs),
        ]
        sections = [
            ("Registers added", self.added),
            ("Registers removed", self.removed_registers),
            ("Registers with a changed input",
             [f"{key} ({', '.join(pins)})" for key, pins in sorted(self.changed.items())]),
            ("Outputs with a changed cone", self.changed_ports),
            ("Gates added", [f"{name} {self.new_cells[name][0]} {self.new_cells[name][1]}" for name in gates]),
            ("Layout cells removed as dead", self.dead),
            ("Notes", self.notes),
        ]
        with open(summary_path, "w") as handle:
            handle.write("Functional ECO: logical difference\n\n")
            for label, count in rows:
                handle.write(f"{label:<36} {count:6d}\n")
            for title, items in sections:
                handle.write(f"\n{title}\n")
                for item in items:
                    handle.write(f"  {item}\n")
        return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    edits = Edits(args)
    edits.compare()
    edits.plan()
    edits.find_dead()
    for label, count in edits.write(args.edits, args.summary):
        print(f"{label:<36} {count:6d}")


if __name__ == "__main__":
    main()
