#!/usr/bin/env python3
# ------------------------------------------------------------------
# netlist_model.py  Capture model of a gate netlist for fault simulation
# ------------------------------------------------------------------
"""Usage: netlist_model.py --netlist FILE.v --liberty CELLS.lib
                        [--macro-liberty MACRO.lib ...] --out MODEL.txt
                        [--summary SUMMARY.json] [--ideal-scan]

Exits 1 with the reason on a cell, function, net or clock path that it
cannot model."""

import argparse
import hashlib
import json
import re
import sys
import time
from collections import Counter, defaultdict, deque

CLOCK_ROOTS = ("dsp_clk", "hclk")
RESET_PORTS = ("dsp_rst_n", "hresetn")

# Node types shared with the engine
PI, XSRC, C0, C1, BUF, NOT, AND, OR, XOR, MUX, NAND, NOR, XNOR = range(13)
INVERTED = {AND: NAND, OR: NOR, XOR: XNOR, NAND: AND, NOR: OR, XNOR: XOR}


class ModelError(Exception):
    pass


# ==================================================================
# Liberty
# ==================================================================

class Group:
    __slots__ = ("kind", "name", "attrs", "groups")

    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [g for g in self.groups if g.kind == kind]


LIBERTY_TOKEN = re.compile(r'"[^"]*"|[{};]|[^"{};]+')
GROUP_HEAD = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*$', re.S)


def loose_attributes(group, text):
    """Takes attributes that end at a line break without ';' and returns the rest."""
    lines = [line for line in text.strip().split("\n") if line.strip()]
    for line in lines[:-1]:
        key, _, value = line.partition(":")
        if re.fullmatch(r"\s*\w+\s*", key) and value:
            group.attrs[key.strip()] = value.strip().strip('"').strip()
    return lines[-1].strip() if lines else ""


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    root = Group("root", "")
    stack = [root]
    pending = []
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token == "{":
            head = loose_attributes(stack[-1], "".join(pending))
            pending = []
            parsed = GROUP_HEAD.match(head)
            if not parsed:
                raise ModelError(f"{path}: cannot read group header '{head[:60]}'")
            group = Group(parsed.group(1), parsed.group(2).strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif token == "}":
            if pending and "".join(pending).strip():
                raise ModelError(f"{path}: statement without ';' before '}}'")
            pending = []
            stack.pop()
            if not stack:
                raise ModelError(f"{path}: unbalanced braces")
        elif token == ";":
            statement = loose_attributes(stack[-1], "".join(pending))
            pending = []
            if ":" in statement and not statement.startswith("("):
                key, value = statement.split(":", 1)
                key = key.strip()
                if re.fullmatch(r"\w+", key):
                    stack[-1].attrs[key] = value.strip().strip('"').strip()
        else:
            pending.append(token)
    if len(stack) != 1:
        raise ModelError(f"{path}: unbalanced braces at end of file")
    return root


class Cell:
    def __init__(self, name, group, macro):
        self.name = name
        self.group = group
        self.macro = macro
        self.pins = {}        # pin name -> Group
        self.bus_width = {}   # bus pin name -> width
        self.direction = {}
        for pin in group.children("pin"):
            for pin_name in pin.name.split(","):
                pin_name = pin_name.strip()
                self.pins[pin_name] = pin
                self.direction[pin_name] = pin.attrs.get("direction", "")
        for bus in group.children("bus"):
            self.pins[bus.name] = bus
            self.direction[bus.name] = bus.attrs.get("direction", "")
            self.bus_width[bus.name] = None
        self.kind = None

    def outputs(self):
        return [p for p, d in self.direction.items() if d == "output"]

    def inputs(self):
        return [p for p, d in self.direction.items() if d == "input"]


def load_cells(paths, macro):
    cells = {}
    for path in paths:
        root = parse_liberty(path)
        for library in root.children("library"):
            types = {t.name: int(t.attrs.get("bit_width", "0")) for t in library.children("type")}
            for group in library.children("cell"):
                cell = Cell(group.name, group, macro)
                for bus in group.children("bus"):
                    cell.bus_width[bus.name] = types.get(bus.attrs.get("bus_type", ""), None)
                cells[cell.name] = cell
    return cells


# ==================================================================
# Boolean functions
# ==================================================================

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ModelError(f"unparsed function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        if index[0] >= len(tokens):
            raise ModelError(f"unparsed function '{text}'")
        index[0] += 1
        return tokens[index[0] - 1]

    def primary():
        token = peek()
        if token is None:
            raise ModelError(f"unparsed function '{text}'")
        if token == "(":
            take()
            node = expression()
            if take() != ")":
                raise ModelError(f"unparsed function '{text}'")
        elif token == "!":
            take()
            node = ("not", primary())
        elif token in ("0", "1"):
            take()
            node = ("const", int(token))
        elif re.fullmatch(r"[A-Za-z_][\w\[\]]*", token):
            take()
            node = ("pin", token)
        else:
            raise ModelError(f"unparsed function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def xor_term():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def and_term():
        items = [xor_term()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            items.append(xor_term())
        return items[0] if len(items) == 1 else ("and",) + tuple(items)

    def expression():
        items = [and_term()]
        while peek() in ("+", "|"):
            take()
            items.append(and_term())
        return items[0] if len(items) == 1 else ("or",) + tuple(items)

    tree = expression()
    if index[0] != len(tokens):
        raise ModelError(f"unparsed function '{text}'")
    return tree


def tree_pins(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "pin":
        found.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            tree_pins(child, found)
    return found


def tree_value(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - tree_value(tree[1], values)
    if kind == "xor":
        return tree_value(tree[1], values) ^ tree_value(tree[2], values)
    if kind == "and":
        return int(all(tree_value(c, values) for c in tree[1:]))
    return int(any(tree_value(c, values) for c in tree[1:]))


def mux_form(tree):
    """(S', A) + (S, B) as (S, A, B), else None."""
    if tree[0] != "or" or len(tree) != 3:
        return None
    terms = []
    for term in tree[1:]:
        if term[0] != "and" or len(term) != 3:
            return None
        terms.append(term[1:])
    for first in (0, 1):
        for second in (0, 1):
            left = terms[0][first]
            right = terms[1][second]
            if left[0] == "not" and left[1] == right and right[0] == "pin":
                return (right, terms[0][1 - first], terms[1][1 - second])
            if right[0] == "not" and right[1] == left and left[0] == "pin":
                return (left, terms[1][1 - second], terms[0][1 - first])
    return None


# ==================================================================
# Node graph
# ==================================================================

class Graph:
    def __init__(self):
        self.kind = []
        self.fanin = []

    def add(self, kind, fanin=()):
        self.kind.append(kind)
        self.fanin.append(list(fanin))
        return len(self.kind) - 1

    def build(self, tree, pin_nodes):
        kind = tree[0]
        if kind == "pin":
            return pin_nodes[tree[1]]
        if kind == "const":
            return self.add(C1 if tree[1] else C0)
        if kind == "not":
            inner = self.build(tree[1], pin_nodes)
            inner_kind = self.kind[inner]
            if inner_kind in INVERTED and self.fanin[inner] and inner not in pin_nodes.values():
                self.kind[inner] = INVERTED[inner_kind]
                return inner
            return self.add(NOT, [inner])
        mux = mux_form(tree)
        if mux:
            select, low, high = (self.build(t, pin_nodes) for t in mux)
            return self.add(MUX, [select, low, high])
        if kind == "xor":
            return self.add(XOR, [self.build(tree[1], pin_nodes), self.build(tree[2], pin_nodes)])
        children = [self.build(c, pin_nodes) for c in tree[1:]]
        return self.add(AND if kind == "and" else OR, children)


# ==================================================================
# Verilog netlist
# ==================================================================

NAME = r'(?:\\\S+|[A-Za-z_][\w$]*)'
PORT_DECL = re.compile(r'^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$', re.S)
INSTANCE = re.compile(r'^\s*(' + NAME + r')\s+(' + NAME + r')\s*\((.*)\)\s*$', re.S)
CONNECTION = re.compile(r'\.\s*(\w+)\s*\(\s*([^()]*?)\s*\)', re.S)


def clean_name(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_nets(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise ModelError(f"cannot read connection '{text[:60]}'")
        parts = [p for p in re.split(r',\s*', text[1:-1].strip())]
        return [clean_name(p) for p in parts]
    if "'" in text:
        raise ModelError(f"constant connection '{text}' is not modelled")
    return [clean_name(text)]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    digest = hashlib.sha256(text.encode()).hexdigest()
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    modules = re.findall(r'\bmodule\b(.*?)\bendmodule\b', text, flags=re.S)
    if len(modules) != 1:
        raise ModelError(f"{path}: expected one flat module, found {len(modules)}")
    body = modules[0]
    ports = []         # (name, direction)
    instances = []     # (cell type, name, {pin: [nets]})
    statements = body.split(";")
    header = statements[0]
    top = re.match(r'\s*(' + NAME + r')', header).group(1)
    for statement in statements[1:]:
        if not statement.strip():
            continue
        declaration = PORT_DECL.match(statement)
        if declaration:
            direction = declaration.group(1)
            if direction == "inout":
                raise ModelError(f"inout port in '{statement.strip()[:60]}' is not modelled")
            names = [clean_name(n) for n in declaration.group(5).split(",")]
            for name in names:
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.append((f"{name}[{bit}]", direction))
                else:
                    ports.append((name, direction))
            continue
        if re.match(r'^\s*wire\b', statement):
            continue
        if re.match(r'^\s*assign\b', statement):
            raise ModelError(f"assign statement '{statement.strip()[:60]}' is not modelled")
        instance = INSTANCE.match(statement)
        if not instance:
            raise ModelError(f"cannot read statement '{statement.strip()[:80]}'")
        connections = {}
        for pin, nets in CONNECTION.findall(instance.group(3)):
            connections[pin] = split_nets(nets)
        instances.append((instance.group(1), clean_name(instance.group(2)), connections))
    return top, digest, ports, instances


# ==================================================================
# Model build
# ==================================================================

def classify(cell):
    attrs = cell.group.attrs
    outputs = cell.outputs()
    if cell.macro:
        return "macro"
    if attrs.get("is_filler_cell") == "true" or attrs.get("is_decap_cell") == "true" \
            or attrs.get("is_tap_cell") == "true" or not outputs:
        return "physical"
    if cell.group.children("latch") or cell.group.children("latch_bank"):
        raise ModelError(f"cell {cell.name}: latches are not modelled")
    if "clock_gating_integrated_cell" in attrs:
        return "clock_gate"
    if cell.group.children("ff"):
        return "flop"
    if cell.group.children("statetable"):
        raise ModelError(f"cell {cell.name}: state table without a clock gate is not modelled")
    for pin in outputs:
        group = cell.pins[pin]
        if "three_state" in group.attrs:
            raise ModelError(f"cell {cell.name}: three-state output {pin} is not modelled")
        if "function" not in group.attrs:
            raise ModelError(f"cell {cell.name}: output {pin} has no function")
        parse_function(group.attrs["function"])
    functions = [cell.pins[p].attrs["function"].strip() for p in outputs]
    if all(f in ("0", "1") for f in functions) and not cell.inputs():
        return "tie"
    return "logic"


def pin_with(cell, attribute):
    found = [p for p, g in cell.pins.items() if g.attrs.get(attribute, "").strip('"') == "true"]
    if len(found) != 1:
        raise ModelError(f"cell {cell.name}: expected one pin with {attribute}, found {found}")
    return found[0]


def unit_of_name(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if len(parts) == 2:
        return parts[0]
    second = re.sub(r'\[\d+\]', '', parts[1])
    if "$" in second:
        return parts[0]
    return f"{parts[0]}.{second}"


class Design:
    """Netlist, library and the node graph built from them."""

    def __init__(self, args):
        self.args = args
        self.library = load_cells(args.liberty, False)
        self.library.update(load_cells(args.macro_liberty, True))
        self.top, self.digest, ports, self.instances = read_netlist(args.netlist)
        self.input_ports = [p for p, d in ports if d == "input"]
        self.output_ports = [p for p, d in ports if d == "output"]
        self.graph = Graph()
        self.drivers = {}                     # net -> node
        self.net_loads = defaultdict(list)    # net -> [(instance index, pin)]
        self.input_node = {}
        self.output_pin_node = {}             # (instance, pin) -> node
        self.input_pin_node = {}
        self.cells = []                       # (name, type, kind)
        self.sites = []                       # (node, instance, pin, direction)
        self.flops = []
        self.gates = []
        self.macro_pins = []
        self.macro_outputs = []
        self.kinds = {}
        used = Counter(cell_type for cell_type, _, _ in self.instances)
        for cell_type in used:
            if cell_type not in self.library:
                raise ModelError(f"unknown cell {cell_type} ({used[cell_type]} instances)")
            self.kinds[cell_type] = classify(self.library[cell_type])

    # Drivers: input ports, cell outputs and macro outputs
    def create_drivers(self):
        graph = self.graph
        for port in self.input_ports:
            self.input_node[port] = graph.add(PI)
            self.drivers[port] = self.input_node[port]
        for index, (cell_type, name, connections) in enumerate(self.instances):
            kind = self.kinds[cell_type]
            self.cells.append((name, cell_type, kind))
            if kind == "physical":
                continue
            cell = self.library[cell_type]
            for pin in cell.outputs():
                for net in connections.get(pin, []):
                    if kind == "macro":
                        node = graph.add(XSRC)
                        self.macro_outputs.append(node)
                    else:
                        node = graph.add(BUF)
                        self.output_pin_node[(index, pin)] = node
                    if net in self.drivers:
                        raise ModelError(f"net {net} has more than one driver")
                    self.drivers[net] = node
            for pin, nets in connections.items():
                if pin not in cell.direction:
                    raise ModelError(f"instance {name}: cell {cell_type} has no pin {pin}")
                if cell.direction[pin] == "input":
                    for bit, net in enumerate(nets):
                        label = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                        self.net_loads[net].append((index, label))
                elif cell.direction[pin] != "output":
                    raise ModelError(f"instance {name}: pin {pin} direction '{cell.direction[pin]}' is not modelled")
        undriven = [n for n in self.net_loads if n not in self.drivers]
        if undriven:
            raise ModelError(f"{len(undriven)} undriven nets, first {undriven[0]}")
        self.node_net = {node: net for net, node in self.drivers.items()}

    # Input pins and cell functions
    def create_cells(self):
        graph = self.graph
        for index, (cell_type, name, connections) in enumerate(self.instances):
            kind = self.kinds[cell_type]
            if kind == "physical":
                continue
            cell = self.library[cell_type]
            if kind == "macro":
                for pin in cell.inputs():
                    nets = connections.get(pin, [])
                    for bit, net in enumerate(nets):
                        label = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                        self.macro_pins.append((self.drivers[net], index, label))
                continue
            pin_nodes = {}
            for pin in cell.inputs():
                nets = connections.get(pin)
                if not nets:
                    raise ModelError(f"instance {name}: input {pin} is not connected")
                node = graph.add(BUF, [self.drivers[nets[0]]])
                pin_nodes[pin] = node
                self.input_pin_node[(index, pin)] = node
                self.sites.append((node, index, pin, "i"))
            for pin in cell.outputs():
                if (index, pin) in self.output_pin_node:
                    self.sites.append((self.output_pin_node[(index, pin)], index, pin, "o"))
            if kind in ("logic", "tie"):
                for pin in cell.outputs():
                    if (index, pin) in self.output_pin_node:
                        root = graph.build(parse_function(cell.pins[pin].attrs["function"]), pin_nodes)
                        graph.fanin[self.output_pin_node[(index, pin)]] = [root]
            elif kind == "clock_gate":
                self.add_clock_gate(index, cell, pin_nodes)
            elif kind == "flop":
                self.add_flop(index, cell, pin_nodes)

    def add_clock_gate(self, index, cell, pin_nodes):
        graph = self.graph
        clock = pin_with(cell, "clock_gate_clock_pin")
        enable = pin_with(cell, "clock_gate_enable_pin")
        tests = [p for p, g in cell.pins.items() if g.attrs.get("clock_gate_test_pin", "").strip('"') == "true"]
        out = pin_with(cell, "clock_gate_out_pin")
        enables = [pin_nodes[enable]] + [pin_nodes[t] for t in tests]
        opened = graph.add(OR, enables) if len(enables) > 1 else enables[0]
        graph.fanin[self.output_pin_node[(index, out)]] = [graph.add(AND, [pin_nodes[clock], opened])]
        self.gates.append((index, pin_nodes[enable], pin_nodes[tests[0]] if tests else -1,
                           pin_nodes[clock], self.output_pin_node[(index, out)]))

    def add_flop(self, index, cell, pin_nodes):
        graph = self.graph
        ff = cell.group.children("ff")[0]
        state_names = [s.strip() for s in ff.name.split(",")]
        clocks = [p for p, g in cell.pins.items() if g.attrs.get("clock") == "true"]
        if len(clocks) != 1 or "next_state" not in ff.attrs or "clocked_on" not in ff.attrs:
            raise ModelError(f"cell {cell.name}: flop without one clock and a next state")
        if ff.attrs["clocked_on"].strip() != clocks[0]:
            raise ModelError(f"cell {cell.name}: flop clocked on '{ff.attrs['clocked_on']}' is not modelled")
        if "preset" in ff.attrs:
            raise ModelError(f"cell {cell.name}: flop preset is not modelled")

        # Hold unless clocked, and clear over both
        state = graph.add(PI)
        captured = graph.build(parse_function(ff.attrs["next_state"]), pin_nodes)
        held = graph.add(MUX, [pin_nodes[clocks[0]], state, captured])
        reset_pin = None
        next_state = held
        if "clear" in ff.attrs:
            clear_tree = parse_function(ff.attrs["clear"])
            reset_pins = tree_pins(clear_tree)
            if len(reset_pins) != 1:
                raise ModelError(f"cell {cell.name}: clear '{ff.attrs['clear']}' is not modelled")
            reset_pin = reset_pins.pop()
            active = graph.build(clear_tree, pin_nodes)
            next_state = graph.add(AND, [graph.add(NOT, [active]), held])

        # Scan pins and outputs
        def typed(kind):
            return [p for p, g in cell.pins.items() if g.attrs.get("nextstate_type") == kind]
        scan_enable, scan_data, data = typed("scan_enable"), typed("scan_in"), typed("data")
        plain = not scan_enable and not scan_data and len(data) == 1
        if plain and not self.args.ideal_scan:
            raise ModelError(f"cell {cell.name}: flop without scan pins needs the ideal scan mode")
        if not plain and (len(scan_enable) != 1 or len(scan_data) != 1 or len(data) != 1):
            raise ModelError(f"cell {cell.name}: flop is not a mux-scan flop")
        q_pin = None
        for pin in cell.outputs():
            function = cell.pins[pin].attrs.get("function", "").strip()
            if (index, pin) not in self.output_pin_node:
                continue
            if function == state_names[0]:
                graph.fanin[self.output_pin_node[(index, pin)]] = [state]
                q_pin = pin
            elif len(state_names) > 1 and function == state_names[1]:
                graph.fanin[self.output_pin_node[(index, pin)]] = [graph.add(NOT, [state])]
            else:
                raise ModelError(f"cell {cell.name}: output {pin} function '{function}' is not modelled")
        self.flops.append(dict(index=index, state=state, next=next_state, clock=pin_nodes[clocks[0]],
                               scan_enable=pin_nodes[scan_enable[0]] if scan_enable else -1,
                               scan_data=pin_nodes[scan_data[0]] if scan_data else -1,
                               data=pin_nodes[data[0]], reset=pin_nodes[reset_pin] if reset_pin else -1,
                               q=q_pin))

    # Clock paths from each root
    def trace_clocks(self):
        library, instances, kinds = self.library, self.instances, self.kinds
        self.clock_root = {}       # node -> root name
        self.clock_cells = set()
        self.clock_parity = {}
        self.buffer_like = {}
        for cell_type, kind in kinds.items():
            cell = library[cell_type]
            if kind != "logic" or len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
                continue
            function = cell.pins[cell.outputs()[0]].attrs["function"].replace(" ", "")
            name = cell.inputs()[0]
            if function in (name, f"({name})"):
                self.buffer_like[cell_type] = 0
            elif function in (f"!{name}", f"!({name})", f"{name}'", f"({name})'"):
                self.buffer_like[cell_type] = 1
        flop_by_index = {f["index"]: f for f in self.flops}
        gate_by_index = {g[0]: g for g in self.gates}
        for root in CLOCK_ROOTS:
            if root not in self.input_node:
                raise ModelError(f"clock root {root} is not an input port")
            self.clock_root[self.input_node[root]] = root
            queue = deque([(root, 0)])
            while queue:
                net, parity = queue.popleft()
                if net in self.output_ports:
                    raise ModelError(f"clock path from {root} reaches output port {net}")
                for index, pin in self.net_loads.get(net, []):
                    cell_type, name, connections = instances[index]
                    kind = kinds[cell_type]
                    node = self.input_pin_node.get((index, pin))
                    if kind == "macro":
                        continue
                    if node in self.clock_root and self.clock_root[node] != root:
                        raise ModelError(f"instance {name} pin {pin} is on the clock paths of two roots")
                    if kind == "flop" and flop_by_index[index]["clock"] != node:
                        raise ModelError(f"clock path from {root} reaches data pin {pin} of flop {name}")
                    if kind == "clock_gate" and gate_by_index[index][3] != node:
                        raise ModelError(f"clock path from {root} reaches enable pin {pin} of clock gate {name}")
                    if kind not in ("flop", "clock_gate") and cell_type not in self.buffer_like:
                        raise ModelError(f"clock path from {root} passes cell {cell_type} ({name}), "
                                         f"which is not a buffer, inverter or clock gate")
                    self.clock_root[node] = root
                    self.clock_cells.add(index)
                    if kind == "flop":
                        self.clock_parity[index] = parity
                        continue
                    if kind == "clock_gate":
                        self.clock_parity[index] = parity
                        out = gate_by_index[index][4]
                        out_parity = parity
                    else:
                        out = self.output_pin_node[(index, library[cell_type].outputs()[0])]
                        # The pulse passes an inverter unchanged, so it is a buffer here.
                        self.graph.kind[out] = BUF
                        self.graph.fanin[out] = [node]
                        out_parity = parity ^ self.buffer_like[cell_type]
                    self.clock_root[out] = root
                    queue.append((self.node_net[out], out_parity))
        for flop in self.flops:
            if flop["clock"] not in self.clock_root:
                raise ModelError(f"flop {instances[flop['index']][1]} has a clock pin that no clock root reaches")
            flop["root"] = self.clock_root[flop["clock"]]
        for gate in self.gates:
            if gate[3] not in self.clock_root:
                raise ModelError(f"clock gate {instances[gate[0]][1]} has a clock pin that no clock root reaches")

    # Flags of each fault site
    def site_rows(self):
        library, instances = self.library, self.instances
        output_set = set(self.output_ports)
        tie_value = {}
        for (index, pin), node in self.output_pin_node.items():
            if self.kinds[instances[index][0]] == "tie":
                function = library[instances[index][0]].pins[pin].attrs["function"].strip()
                tie_value[node] = 1 if function == "1" else 0
        reset_pins = {f["reset"] for f in self.flops if f["reset"] >= 0}
        gate_cells = {g[0] for g in self.gates}
        rows = []
        for node, index, pin, direction in self.sites:
            flags = ""
            if node in self.clock_root:
                flags += "c"
            if node in reset_pins:
                flags += "r"
            if index in gate_cells:
                flags += "g"
            if direction == "o":
                net = self.node_net[node]
                if not self.net_loads.get(net) and net not in output_set:
                    flags += "u"
                if node in tie_value:
                    flags += str(tie_value[node])
            elif self.graph.fanin[node][0] in tie_value:
                flags += str(tie_value[self.graph.fanin[node][0]])
            rows.append([node, index, pin, direction, flags or "-"])
        return rows


def build(args):
    started = time.time()
    design = Design(args)
    design.create_drivers()
    design.create_cells()
    design.trace_clocks()
    graph, instances, flops, input_node = design.graph, design.instances, design.flops, design.input_node

    # Level order
    order = level_order(graph)
    renumber = [0] * len(order)
    for new, old in enumerate(order):
        renumber[old] = new

    # Shift-mode values and the reset rule
    values = simulate(graph, order, {input_node["test_mode"]: 1, input_node["scan_en"]: 1,
                                     input_node["dsp_rst_n"]: 1, input_node["hresetn"]: 1})
    reset_breach = [instances[f["index"]][1] for f in flops if f["reset"] >= 0 and values[f["reset"]] != 1]

    # The reset patterns evaluate each reset pin once, which holds where the
    # reset ports alone set it with test_mode at 1.
    reset_unknown = set()
    for dsp_reset, bus_reset in ((1, 1), (0, 1), (1, 0)):
        trial = simulate(graph, order, {input_node["test_mode"]: 1, input_node["dsp_rst_n"]: dsp_reset,
                                        input_node["hresetn"]: bus_reset})
        reset_unknown.update(instances[f["index"]][1] for f in flops if f["reset"] >= 0 and trial[f["reset"]] == 2)

    # Chains, sites, collapsing and units
    chains = [] if args.ideal_scan else trace_chains(design, values)
    site_rows = design.site_rows()
    representative = collapse(design, site_rows)
    units = assign_units(design)
    model_build = time.time() - started
    write_model(args.out, design, order, renumber, site_rows, representative, units, chains)

    summary = dict(netlist=args.netlist, sha256=design.digest, top=design.top,
                   scan="ideal" if args.ideal_scan else "chains",
                   instances=len(instances), cells_by_kind=Counter(k for _, _, k in design.cells),
                   nodes=len(order), sites=len(site_rows), faults=2 * len(site_rows),
                   collapsed=len(set(representative)), flops=len(flops), clock_gates=len(design.gates),
                   macro_outputs=len(design.macro_outputs), macro_input_pins=len(design.macro_pins),
                   clock_path_cells=len(design.clock_cells),
                   inverted_clock_flops=sum(design.clock_parity.get(f["index"], 0) for f in flops),
                   inverted_clock_gates=sum(design.clock_parity.get(g[0], 0) for g in design.gates),
                   flops_by_clock=Counter(f["root"] for f in flops),
                   reset_not_constant_in_shift=reset_breach,
                   reset_not_set_by_ports=sorted(reset_unknown),
                   chains=[dict(index=c["index"], length=len(c["flops"]), clock=c["clock"],
                                inversions=sum(c["inverted"]) + c["out_inverted"]) for c in chains],
                   flops_off_chains=len(flops) - sum(len(c["flops"]) for c in chains),
                   unused_outputs=sum(1 for r in site_rows if "u" in r[4]),
                   seconds=round(model_build, 1))
    if args.summary:
        with open(args.summary, "w") as handle:
            json.dump(summary, handle, indent=1)
    print(f"model: {len(instances)} instances, {len(order)} nodes, {len(site_rows)} pin sites, "
          f"{len(flops)} flops, {len(chains)} chains, {summary['collapsed']} collapsed faults "
          f"of {2 * len(site_rows)}, {model_build:.1f} s")
    if reset_breach:
        print(f"model: {len(reset_breach)} flops whose reset pin is not 1 in shift, first {reset_breach[0]}")
    return 0


def write_model(path, design, order, renumber, site_rows, representative, units, chains):
    graph, flops = design.graph, design.flops
    with open(path, "w") as out:
        out.write("sorata-dft-model 2\n")
        out.write(f"netlist {design.args.netlist} {design.digest}\n")
        out.write(f"top {design.top}\n")
        out.write(f"scan {'ideal' if design.args.ideal_scan else 'chains'}\n")
        out.write(f"nodes {len(order)}\n")
        for old in order:
            fanin = " ".join(str(renumber[f]) for f in graph.fanin[old])
            out.write(f"{graph.kind[old]} {len(graph.fanin[old])} {fanin}\n".replace("  ", " "))
        out.write(f"cells {len(design.cells)}\n")
        for index, (name, cell_type, kind) in enumerate(design.cells):
            out.write(f"{name} {cell_type} {kind} {units[index]}\n")
        out.write(f"sites {len(site_rows)}\n")
        for site_index, (node, index, pin, direction, flags) in enumerate(site_rows):
            out.write(f"{renumber[node]} {index} {pin} {direction} {flags} "
                      f"{representative[2 * site_index]} {representative[2 * site_index + 1]}\n")
        out.write(f"inputs {len(design.input_ports)}\n")
        for port in design.input_ports:
            out.write(f"{renumber[design.input_node[port]]} {port} {input_role(port)}\n")
        out.write(f"outputs {len(design.output_ports)}\n")
        for port in design.output_ports:
            if port not in design.drivers:
                raise ModelError(f"output port {port} is not driven")
            role = "scan_out" if port.startswith("scan_out[") else "measured"
            out.write(f"{renumber[design.drivers[port]]} {port} {role}\n")
        out.write(f"flops {len(flops)}\n")
        for flop in flops:
            out.write(" ".join(str(v) for v in (
                flop["index"], renumber[flop["state"]], renumber[flop["next"]], renumber[flop["clock"]],
                renumber[flop["scan_enable"]] if flop["scan_enable"] >= 0 else -1, renumber[flop["data"]],
                renumber[flop["scan_data"]] if flop["scan_data"] >= 0 else -1,
                renumber[flop["reset"]] if flop["reset"] >= 0 else -1, flop["root"])) + "\n")
        out.write(f"gates {len(design.gates)}\n")
        for index, enable, test, clock, gclk in design.gates:
            out.write(f"{index} {renumber[enable]} {renumber[test] if test >= 0 else -1} "
                      f"{renumber[clock]} {renumber[gclk]} {design.clock_root[clock]}\n")
        out.write(f"macro_pins {len(design.macro_pins)}\n")
        for node, index, pin in design.macro_pins:
            out.write(f"{renumber[node]} {index} {pin}\n")
        out.write(f"chains {len(chains)}\n")
        flop_position = {f["index"]: i for i, f in enumerate(flops)}
        for chain in chains:
            out.write(f"{chain['index']} {chain['scan_in']} {chain['scan_out']} {chain['clock']} "
                      f"{chain['out_inverted']} {len(chain['flops'])}\n")
            for index, inverted in zip(chain["flops"], chain["inverted"]):
                out.write(f"{flop_position[index]} {inverted}\n")
        out.write("end\n")


def input_role(port):
    if port in CLOCK_ROOTS or port in RESET_PORTS or port in ("test_mode", "scan_en"):
        return port
    if port.startswith("scan_in["):
        return "scan_in"
    return "free"


def level_order(graph):
    count = len(graph.kind)
    fanout = [[] for _ in range(count)]
    pending = [0] * count
    for node in range(count):
        pending[node] = len(graph.fanin[node])
        for source in graph.fanin[node]:
            fanout[source].append(node)
    level = [0] * count
    ready = deque(n for n in range(count) if pending[n] == 0)
    seen = 0
    while ready:
        node = ready.popleft()
        seen += 1
        for sink in fanout[node]:
            level[sink] = max(level[sink], level[node] + 1)
            pending[sink] -= 1
            if pending[sink] == 0:
                ready.append(sink)
    if seen != count:
        raise ModelError(f"combinational loop through {count - seen} nodes")
    return sorted(range(count), key=lambda n: (level[n], n))


def evaluate(kind, inputs):
    if kind == BUF:
        return inputs[0]
    if kind == NOT:
        return 2 if inputs[0] == 2 else 1 - inputs[0]
    if kind in (AND, NAND):
        value = 0 if 0 in inputs else (2 if 2 in inputs else 1)
    elif kind in (OR, NOR):
        value = 1 if 1 in inputs else (2 if 2 in inputs else 0)
    elif kind in (XOR, XNOR):
        value = 2 if 2 in inputs else inputs[0] ^ inputs[1]
    elif kind == MUX:
        select, low, high = inputs
        if select == 2:
            value = low if low == high else 2
        else:
            value = high if select else low
        return value
    else:
        raise ModelError(f"node type {kind} cannot be evaluated")
    if kind in (NAND, NOR, XNOR) and value != 2:
        value = 1 - value
    return value


def simulate(graph, order, fixed):
    values = [2] * len(graph.kind)
    for node in order:
        kind = graph.kind[node]
        if kind == PI:
            values[node] = fixed.get(node, 2)
        elif kind == XSRC:
            values[node] = 2
        elif kind == C0:
            values[node] = 0
        elif kind == C1:
            values[node] = 1
        else:
            values[node] = evaluate(kind, [values[f] for f in graph.fanin[node]])
    return values


def trace_chains(design, values):
    """Walks back from each scan_out through cells that pass one input in shift."""
    instances, library, kinds, graph = design.instances, design.library, design.kinds, design.graph
    flops, output_pin_node, input_pin_node = design.flops, design.output_pin_node, design.input_pin_node
    drivers, input_node, output_ports = design.drivers, design.input_node, design.output_ports
    driver_pin = {node: key for key, node in output_pin_node.items()}
    input_driver = {node: port for port, node in input_node.items()}
    flop_by_index = {f["index"]: f for f in flops}

    def back(node):
        """Follows a net back to a flop output or input port, with inversion parity."""
        parity = 0
        for _ in range(10000):
            if node in input_driver:
                return ("port", input_driver[node]), parity
            if node not in driver_pin:
                raise ModelError("scan path reaches a macro output or constant")
            index, pin = driver_pin[node]
            cell_type, name, connections = instances[index]
            kind = kinds[cell_type]
            if kind == "flop":
                flop = flop_by_index[index]
                if pin != flop["q"]:
                    parity ^= 1
                return ("flop", index), parity
            if kind != "logic":
                raise ModelError(f"scan path passes {kind} cell {name}")
            cell = library[cell_type]
            pins = cell.inputs()
            free = [p for p in pins if values[input_pin_node[(index, p)]] == 2]
            if len(free) != 1:
                raise ModelError(f"scan path through {name} ({cell_type}) has {len(free)} free inputs in shift")
            tree = parse_function(cell.pins[pin].attrs["function"])
            setting = {p: values[input_pin_node[(index, p)]] for p in pins}
            outcome = []
            for trial in (0, 1):
                setting[free[0]] = trial
                outcome.append(tree_value(tree, setting))
            if outcome == [0, 1]:
                pass
            elif outcome == [1, 0]:
                parity ^= 1
            else:
                raise ModelError(f"scan path through {name} ({cell_type}) is blocked in shift")
            node = graph.fanin[input_pin_node[(index, free[0])]][0]
        raise ModelError("scan path does not end")

    chains = []
    scan_outs = sorted((p for p in output_ports if p.startswith("scan_out[")),
                       key=lambda p: int(p[9:-1]))
    on_chain = set()
    for port in scan_outs:
        chain_index = int(port[9:-1])
        members = []
        inversions = []
        (kind, where), out_inverted = back(drivers[port])
        while kind == "flop":
            if where in on_chain:
                raise ModelError(f"flop {instances[where][1]} is on two scan paths")
            on_chain.add(where)
            members.append(where)
            flop = flop_by_index[where]
            (kind, where), parity = back(graph.fanin[flop["scan_data"]][0])
            inversions.append(parity)
        if where != f"scan_in[{chain_index}]":
            raise ModelError(f"{port} traces back to {where}, not scan_in[{chain_index}]")
        members.reverse()
        inversions.reverse()
        roots = {flop_by_index[m]["root"] for m in members}
        chains.append(dict(index=chain_index, scan_in=where, scan_out=port, flops=members,
                           inverted=inversions, out_inverted=out_inverted,
                           clock="+".join(sorted(roots))))
    return chains


def collapse(design, site_rows):
    instances, library, kinds = design.instances, design.library, design.kinds
    drivers, net_loads, output_pin_node = design.drivers, design.net_loads, design.output_pin_node
    output_set, clock_root = set(design.output_ports), design.clock_root
    parent = list(range(2 * len(site_rows)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    def union(first, second):
        first, second = find(first), find(second)
        if first != second:
            parent[max(first, second)] = min(first, second)

    site_of = {}
    for site_index, (node, index, pin, direction, flags) in enumerate(site_rows):
        site_of[(index, pin, direction)] = site_index
        # Either stuck value on a clock path stops the pulse
        if "c" in flags:
            union(2 * site_index, 2 * site_index + 1)

    # Faults with the same faulty function inside one cell
    tables = {}
    for index, (cell_type, name, connections) in enumerate(instances):
        if kinds[cell_type] != "logic":
            continue
        cell = library[cell_type]
        outputs = cell.outputs()
        if len(outputs) != 1 or (index, outputs[0]) not in output_pin_node:
            continue
        if output_pin_node[(index, outputs[0])] in clock_root:
            continue
        if cell_type not in tables:
            tables[cell_type] = cell_fault_tables(cell)
        groups = defaultdict(list)
        for (pin, direction, value), table in tables[cell_type].items():
            key = (index, pin, direction)
            if key in site_of:
                groups[table].append(2 * site_of[key] + value)
        for members in groups.values():
            for member in members[1:]:
                union(members[0], member)

    # Fanout-free nets
    output_site = {}
    for site_index, (node, index, pin, direction, flags) in enumerate(site_rows):
        if direction == "o":
            output_site[node] = site_index
    for net, loads in net_loads.items():
        if len(loads) != 1 or net in output_set:
            continue
        driver = output_site.get(drivers[net])
        load = site_of.get((loads[0][0], loads[0][1], "i"))
        if driver is None or load is None:
            continue
        for value in (0, 1):
            union(2 * driver + value, 2 * load + value)
    return [find(i) for i in range(len(parent))]


def cell_fault_tables(cell):
    output = cell.outputs()[0]
    tree = parse_function(cell.pins[output].attrs["function"])
    pins = sorted(cell.inputs())
    tables = {}

    def table(stuck_pin, stuck_value):
        bits = 0
        for row in range(1 << len(pins)):
            setting = {p: (row >> i) & 1 for i, p in enumerate(pins)}
            if stuck_pin is not None:
                setting[stuck_pin] = stuck_value
            bits |= tree_value(tree, setting) << row
        return bits

    for pin in pins:
        for value in (0, 1):
            tables[(pin, "i", value)] = table(pin, value)
    everything = (1 << (1 << len(pins))) - 1
    tables[(output, "o", 0)] = 0
    tables[(output, "o", 1)] = everything
    return tables


def assign_units(design):
    """Named instances by hierarchy, the rest by the nearest named cells they drive."""
    instances, kinds, drivers = design.instances, design.kinds, design.drivers
    net_loads, output_pin_node, clock_cells = design.net_loads, design.output_pin_node, design.clock_cells
    units = []
    for index, (cell_type, name, connections) in enumerate(instances):
        if index in clock_cells and kinds[cell_type] != "flop" and unit_of_name(name) is None:
            units.append("clock_tree")
        else:
            units.append(unit_of_name(name))
    outputs_of = defaultdict(list)
    for (index, pin), node in output_pin_node.items():
        outputs_of[index].append(node)
    node_net = {node: net for net, node in drivers.items()}
    for index in range(len(instances)):
        if units[index] is not None or kinds[instances[index][0]] == "physical":
            continue
        seen = {index}
        frontier = [index]
        found = Counter()
        for _ in range(64):
            following = []
            for cell_index in frontier:
                for node in outputs_of.get(cell_index, []):
                    for load, pin in net_loads.get(node_net.get(node), []):
                        if load in seen:
                            continue
                        seen.add(load)
                        name_unit = unit_of_name(instances[load][1])
                        if name_unit:
                            found[name_unit] += 1
                        else:
                            following.append(load)
            if found or not following:
                break
            frontier = following[:4096]
        units[index] = found.most_common(1)[0][0] if found else "top"
    for index in range(len(units)):
        if units[index] is None:
            units[index] = "top"
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary")
    parser.add_argument("--ideal-scan", action="store_true",
                        help="load and unload every flop directly, for trials on synthesized netlists")
    args = parser.parse_args()
    try:
        return build(args)
    except ModelError as error:
        print(f"model: FAIL {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
