# ------------------------------------------------------------------
# gate_netlist.py  Reader of flat netlists, LEF pins and DEF supplies
# ------------------------------------------------------------------

import fnmatch
import re
import subprocess
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.VERBOSE)

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)

SEQUENTIAL_CELL = re.compile(r"^sg13g2_(s?df|dl[lh])")


class NetlistError(Exception):
    pass


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ==================================================================
# Netlist
# ==================================================================

class Netlist:
    """Flat structural netlist. Nets are named as a testbench refers to
    them: escaped names keep their backslash and closing space."""

    def __init__(self, path):
        self.module = None
        self.ports = {}
        self.port_order = []
        self.vectors = {}
        self.instances = {}
        self.aliases = []
        self._parse(Path(path).read_text())

    def _tokens(self, text):
        text = COMMENT.sub(" ", text)
        position = 0
        for match in TOKEN.finditer(text):
            if text[position:match.start()].strip():
                raise NetlistError(f"unexpected text {text[position:match.start()].strip()[:40]!r}")
            position = match.end()
            kind = match.lastgroup
            value = match.group(kind)
            if kind == "escaped":
                value = value + " "
            yield kind, value

    def _parse(self, text):
        tokens = list(self._tokens(text))
        index = 0

        def peek(offset=0):
            return tokens[index + offset][1] if index + offset < len(tokens) else None

        def take(expected=None):
            nonlocal index
            value = tokens[index][1]
            if expected is not None and value != expected:
                raise NetlistError(f"expected {expected!r}, found {value!r}")
            index += 1
            return value

        def take_range():
            if peek() != "[":
                return None
            take("[")
            msb = int(take())
            take(":")
            lsb = int(take())
            take("]")
            return msb, lsb

        def take_expression():
            if peek() == "{":
                take("{")
                bits = []
                while True:
                    bits.extend(take_expression())
                    if peek() == ",":
                        take(",")
                        continue
                    take("}")
                    return bits
            value = take()
            if re.match(r"\d*'", value):
                return [self._constant_bits(value)]
            if peek() == "[":
                take("[")
                msb = int(take())
                if peek() == ":":
                    take(":")
                    lsb = int(take())
                    take("]")
                    return [f"{value}[{bit}]" for bit in self._span(msb, lsb)]
                take("]")
                return [f"{value}[{msb}]"]
            if value in self.vectors:
                msb, lsb = self.vectors[value]
                return [f"{value}[{bit}]" for bit in self._span(msb, lsb)]
            return [value]

        while index < len(tokens):
            word = take()
            if word == "module":
                self.module = take()
                if peek() == "(":
                    while take() != ")":
                        pass
                take(";")
            elif word == "endmodule":
                continue
            elif word in ("input", "output", "inout", "wire"):
                span = take_range()
                while True:
                    name = take()
                    if span is not None:
                        self.vectors[name] = span
                    if word != "wire":
                        self.ports[name] = word
                        self.port_order.append(name)
                    if peek() == ",":
                        take(",")
                        continue
                    take(";")
                    break
            elif word == "assign":
                left = take_expression()
                take("=")
                right = take_expression()
                take(";")
                if len(left) != len(right):
                    raise NetlistError("assign of unequal widths")
                self.aliases.extend(zip(left, right))
            else:
                cell = word
                name = take()
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    bits = take_expression() if peek() != ")" else []
                    take(")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                self.instances[name] = (cell, pins)

    @staticmethod
    def _span(msb, lsb):
        step = -1 if msb >= lsb else 1
        return range(msb, lsb + step, step)

    @staticmethod
    def _constant_bits(value):
        digits = value.split("'")[1].lower().lstrip("s")
        if digits[0] != "b" or len(digits) != 2:
            raise NetlistError(f"constant {value} is not a single bit")
        return f"1'b{digits[1]}"

    def connectivity(self, directions):
        """Driver and loads of every net, with pin directions taken from LEF."""
        if self.aliases:
            raise NetlistError(f"{len(self.aliases)} assign statements join nets, which this reader does not follow")
        drivers = {}
        loads = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in directions:
                raise NetlistError(f"cell {cell} of {name.strip()} is in no LEF given")
            for pin, net in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    raise NetlistError(f"pin {pin} of {cell} is in no LEF given")
                if direction == "OUTPUT":
                    drivers[net] = (name, pin)
                elif direction == "INPUT":
                    loads.setdefault(net, []).append((name, pin))
        return drivers, loads


# ==================================================================
# LEF pin directions
# ==================================================================

def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return directions


# ==================================================================
# DEF supply connections
# ==================================================================

def def_supplies(path, directions):
    """Power net of every supply pin of each component, from the
    SPECIALNETS connections and from ordinary NETS entries of the same
    supply nets, where cells kept untouched by the layout are listed.
    Returns {instance: {pin: net}}, unescaped."""
    components = {}
    supplies = {}
    supply_nets = set()
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "SPECIALNETS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                statement = []
                continue
            if section is None:
                continue
            statement.extend(words)
            if section == "NETS" and statement[0] == "-" and statement[1:2] and statement[1] not in supply_nets:
                if statement[-1] == ";":
                    statement = []
                continue
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS" and statement[0] == "-":
                components[statement[1]] = statement[2]
            elif section in ("SPECIALNETS", "NETS") and statement[0] == "-":
                net = statement[1]
                if section == "SPECIALNETS":
                    supply_nets.add(net)
                for match in re.finditer(r"\( (\S+) (\S+) \)", " ".join(statement)):
                    instance, pin = match.groups()
                    if instance == "PIN":
                        continue
                    if any(ch in instance for ch in "*?"):
                        matched = fnmatch.filter(components, instance)
                    else:
                        matched = [instance]
                    for component in matched:
                        cell = components.get(component)
                        if directions.get(cell, {}).get(pin) == "POWER":
                            supplies.setdefault(unescape(component), {})[pin] = net
            statement = []
    return supplies


def unescape(name):
    return name.replace("\\", "")


# ==================================================================
# Simulation runs
# ==================================================================

def run_simulation(command, file_list, top, seed, log_path, pass_word, plusargs=()):
    """Runs the simulator and requires both its exit status and the pass
    line of the bench, so that a run that stops early never passes."""
    words = list(command) + [str(file_list), top, str(seed)] + list(plusargs)
    with open(log_path, "w") as log:
        result = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT)
    text = Path(log_path).read_text(errors="replace")
    passed = result.returncode == 0 and re.search(rf"^{pass_word}\b", text, re.MULTILINE)
    return bool(passed), text
