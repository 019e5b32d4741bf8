#!/usr/bin/env python3
# ------------------------------------------------------------------
# read_capture.py  No cell between a macro's DOUT and its register
# ------------------------------------------------------------------
"""Usage: read_capture.py NETLIST.v --lib LIB [--lib LIB ...] [--insert-buffer OUT.v]"""

import argparse
import re
import sys
from collections import defaultdict

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


class ReadError(Exception):
    pass


# ==================================================================
# Liberty
# ==================================================================

def read_liberty(paths):
    """Pin directions and whether it is a register, for every cell."""
    cells = {}
    for path in paths:
        depth = 0
        cell = pin = None
        pin_depth = 0
        for number, line in enumerate(open(path), 1):
            line = re.sub(r"/\*.*?\*/", "", line)
            group = re.match(r'\s*(cell|pin|bus)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
            if group:
                kind, name = group.groups()
                if kind == "cell" and depth == 1:
                    cell = cells.setdefault(name, {"pins": {}, "register": False})
                elif cell is not None and pin is None:
                    pin, pin_depth = name, depth + 1
            if cell is not None and re.match(r"\s*(ff|latch)\s*\(", line):
                cell["register"] = True
            direction = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
            if direction and pin is not None and depth == pin_depth:
                cell["pins"][pin] = direction.group(1)
            depth += line.count("{") - line.count("}")
            if depth < 0:
                raise ReadError("%s:%d: unbalanced braces" % (path, number))
            if pin is not None and depth < pin_depth:
                pin = None
            if depth <= 1:
                cell = None
    if not cells:
        raise ReadError("no cells in %s" % " ".join(paths))
    return cells


# ==================================================================
# Netlist
# ==================================================================

def statements(text):
    """The statements of a flat netlist, comments removed."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\bendmodule\b", ";endmodule;", text)
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if statement:
            yield statement


def expand(expression, widths):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{") and expression.endswith("}"):
        bits = []
        for part in re.findall(r"\\\S+(?:\s*\[\d+\])?|[^,\s{}]+(?:\s*\[\d+\])?", expression[1:-1]):
            bits.extend(expand(part, widths))
        return bits
    if re.match(r"^\d*'[bhdBHD][0-9a-fA-FxXzZ_]+$", expression):
        return ["<constant>"]
    select = re.match(r"^(%s)\s*\[(\d+)\]$" % IDENTIFIER, expression)
    if select:
        return ["%s[%s]" % (select.group(1).strip(), select.group(2))]
    if not re.match(r"^%s$" % IDENTIFIER, expression):
        raise ReadError("connection not understood: %s" % expression)
    name = expression.strip()
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
    return [name]


def read_netlist(path, cells):
    """Instances and, for every net, its (instance, pin, direction) ends."""
    widths = {}
    instances = {}
    ends = defaultdict(list)
    aliases = {}
    for statement in statements(open(path).read()):
        word = statement.split()[0]
        if word in KEYWORDS:
            declared = re.match(r"^(?:input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement)
            if declared and declared.group(1) is not None:
                for name in re.findall(IDENTIFIER, declared.group(3)):
                    widths[name] = (int(declared.group(1)), int(declared.group(2)))
            assigned = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement)
            if assigned:
                for left, right in zip(expand(assigned.group(1), widths), expand(assigned.group(2), widths)):
                    aliases[left] = right
            continue
        instance = re.match(r"^(%s)\s+(%s)\s*\((.*)\)$" % (IDENTIFIER, IDENTIFIER), statement)
        if not instance:
            raise ReadError("statement not understood: %s" % statement[:120])
        cell, name, body = instance.groups()
        name = name.strip()
        if cell not in cells:
            raise ReadError("cell %s of %s has no Liberty view" % (cell, name))
        instances[name] = cell
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            if pin not in cells[cell]["pins"]:
                raise ReadError("%s has no pin %s (instance %s)" % (cell, pin, name))
            bits = expand(expression, widths)
            for index, net in enumerate(bits):
                if net == "<constant>":
                    continue
                label = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - index)
                ends[net].append((name, label, cells[cell]["pins"][pin]))

    # An assign joins two names of one net
    def root(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net
    joined = defaultdict(list)
    for net, items in ends.items():
        joined[root(net)].extend(items)
    return instances, joined


# ==================================================================
# Check
# ==================================================================

def check(instances, nets, cells):
    faults = []
    pins = captured = unloaded = 0
    for net, items in sorted(nets.items()):
        sources = [(inst, pin) for inst, pin, direction in items
                   if direction == "output" and re.match(r"^\w*_DOUT(\[\d+\])?$", pin)]
        if not sources:
            continue
        pins += len(sources)
        loads = [(inst, pin) for inst, pin, direction in items if direction == "input"]
        if not loads:
            unloaded += 1
            continue
        for inst, pin in loads:
            if cells[instances[inst]]["register"] and pin == "D":
                captured += 1
            else:
                faults.append("%s/%s drives %s/%s (%s), not a register's D"
                              % (sources[0][0], sources[0][1], inst, pin, instances[inst]))
    if pins == 0:
        faults.append("no macro DOUT pin found")
    return faults, pins, captured, unloaded


def insert_buffer(path, nets, instances, cells, out):
    """Copy of the netlist with a buffer in front of one capture register."""
    for net, items in sorted(nets.items()):
        if any(direction == "output" and "_DOUT" in pin for _, pin, direction in items):
            flops = [inst for inst, pin, direction in items
                     if direction == "input" and pin == "D" and cells[instances[inst]]["register"]]
            if flops:
                break
    else:
        raise ReadError("no captured DOUT net to buffer")
    text = open(path).read()
    flop = flops[0]
    start = text.index(" %s " % flop if flop.startswith("\\") else " %s (" % flop)
    end = text.index(";", start)
    body = text[start:end]
    pattern = r"\.D\(\s*%s\s*\)" % re.escape(net).replace(r"\[", r"\s*\[")
    patched, count = re.subn(pattern, ".D(capture_bad_net)", body)
    if count != 1:
        raise ReadError("D of %s not found in the text" % flop)
    position = text.rindex("endmodule")
    text = (text[:start] + patched + text[end:position] + " wire capture_bad_net;\n"
            + " sg13g2_buf_1 capture_bad_buffer (.A(%s ), .X(capture_bad_net));\n" % net + text[position:])
    open(out, "w").write(text)
    print("buffer put between %s and %s/D in %s" % (net, flop, out))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--insert-buffer", metavar="OUT",
                        help="write a copy with a buffer ahead of one capture register, and check nothing")
    arguments = parser.parse_args()
    try:
        cells = read_liberty(arguments.lib)
        instances, nets = read_netlist(arguments.netlist, cells)
        if arguments.insert_buffer:
            insert_buffer(arguments.netlist, nets, instances, cells, arguments.insert_buffer)
            return
        faults, pins, captured, unloaded = check(instances, nets, cells)
    except (ReadError, OSError, ValueError) as error:
        print("FAIL read capture: %s" % error)
        sys.exit(1)
    print("DOUT pins %d, register loads %d, unloaded pins %d, other loads %d"
          % (pins, captured, unloaded, len(faults)))
    for fault in faults[:40]:
        print("FAULT:", fault)
    if len(faults) > 40:
        print("... and %d more" % (len(faults) - 40))
    if faults:
        print("FAIL read capture")
        sys.exit(1)
    print("PASS read capture")


if __name__ == "__main__":
    main()
